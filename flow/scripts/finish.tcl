# Salzwedel-SGE fill and final database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

set ::clock_tree_built 1
load_corners $::env(SGE_RESULTS)/9_eco_timing.odb
set block [ord::get_db_block]
set closure [dict get [settings] closure]

report_cell_mix "final"

# Fill the rows
set fill {}
foreach cell [dict get $closure fill_cells] {
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match ${cell}_ASAP7_75t_* [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
}
filler_placement $fill
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  utl::error FLW 90 "$violations placement violations after fill"
}

# Check that every row is full
set row_length {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [$box dx]
}
set occupied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict incr occupied [$box yMin] [$box getDX]
  }
}
set gaps 0
dict for {y length} $row_length {
  set used [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : 0}]
  if {$used != $length} {
    puts [format "row at %.3f um: %.3f um of %.3f um filled" [um $y] [um $used] [um $length]]
    incr gaps
  }
}
if {$gaps} {
  utl::error FLW 91 "$gaps rows are not full"
}
puts "fill: all [dict size $row_length] row positions are full"

# Connect the supplies and write the database and DEF
check_supply_pins
write_stage $::env(SGE_RESULTS)/final.odb
write_def $::env(SGE_RESULTS)/final.def
puts "wrote $::env(SGE_RESULTS)/final.def"

# Report the slow and fast corners on extracted wires
extract_corners $::env(SGE_RESULTS)/final.spef
time_ports_on_parasitics
report_clock_arrivals
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner
}
report_corners "final"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
