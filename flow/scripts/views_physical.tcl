# Salzwedel-SGE netlists, parasitics, constraints and abstract

source [file join [file dirname [info script]] common.tcl]

set views $::env(VIEWS_DIR)
file mkdir $views

suppress_message STA 1212
foreach library $::env(SGE_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Refuse a database whose signal nets are not all routed
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 100 "[llength $unrouted] of $nets signal nets have no routing, for example [lrange $unrouted 0 2]"
}
puts "routing: all $nets signal nets are routed"

# Write the abstract whose outline and obstructions lef_outline.py replaces
write_abstract_lef -bloat_occupied_layers $views/sge_abstract.lef
puts "wrote $views/sge_abstract.lef"

# Write the netlists
# The logic netlist leaves out the cells without signal pins (taps, fill and
# decaps), which have no timing view. The power netlist keeps every cell.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $views/sge.v
puts "wrote $views/sge.v without [llength $physical] physical-only masters: $physical"
write_verilog -include_pwr_gnd $views/sge_pg.v
puts "wrote $views/sge_pg.v"

# Extract the routed wires
# The platform's extraction rules hold one process model, so one SPEF serves
# every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/sge.spef
puts "wrote $views/sge.spef"
read_spef $views/sge.spef
