# Clock arrivals at one corner

suppress_message STA 1212
suppress_message STA 1111

# Read the corner's Liberty, the database and the functional constraints
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Extract a routed database, estimate a placed one
# The clock wires are estimated on the layer that the tree stage assumes,
# because the platform's clock estimate is about 2.7 times too resistive.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

  # Read the extraction back as SPEF
  # Arrivals taken straight after extract_parasitics were up to 280 ps short of
  # sign-off's on the routed block, as if the wires were not annotated.
  set folder [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  set spef [file join $folder check_clocks_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "parasitics: extracted from the routing"
} else {
  set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# Print the late rising arrival at every register and memory clock pin
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "period %s %.3f" $name [get_property $clock period]]
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    puts [format "register %s %s %.3f" $name [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# Find the memory clock pins by the clocks that reach them
# A counter bank's write clock launches nothing, so it is no register clock pin.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      puts [format "memory %s %s %.3f" [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}
puts "arrivals done"
