# Salzwedel-SGE global routing and repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

set ::clock_tree_built 1
load_corners $::env(SGE_RESULTS)/7_cts.odb
set closure [dict get [settings] closure]
set reports $::env(SGE_RESULTS)/reports
file mkdir $reports

# Run the global router and return the total overflow from its final table
proc route_globally {args} {
  utl::teeStringBegin
  global_route {*}$args
  set messages [utl::teeStringEnd]
  set overflow ""
  foreach line [split $messages \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}

# Keep part of each layer free for the detailed router
dict for {layer adjustment} [dict get $closure layer_adjustment] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pin_access
set overflow [route_globally -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose]
puts "global route: overflow $overflow"
estimate_parasitics -global_routing
time_ports_on_parasitics
estimate_parasitics -global_routing
report_corners "global route, before repair"

# Margins for what detailed routing adds to the global router's estimate
# On the extracted detailed routing, run c3 lost 48.6 ps of setup against its
# global route (-7.9 to -56.5 ps) and run c4 28.2 ps (+0.9 to -27.3 ps); hold
# at FF went from +3.0 to -9.0 ps in c4, and 36 pins ended over the slew limit
# by up to 26 ps (8%), though none was over it at global route.
# The hold margin was 20 ps up to run c6. A trial of c6's global route at
# 10 ps (runs/closure.rst, "Global route of c6") kept hold at +9.9 ps at FF
# and brought utilization from 56.4% to 55.2%, within the target; the timing
# ECO mends small hold misses after routing by threshold-voltage swaps.
set slew_margin 15
set setup_margin 30.0
set hold_margin 10.0

# Repair the clock-pin slew, here rather than after detailed routing
# In run c5 the timing ECO resized 20 clock buffers for it after detailed
# routing, and routing their nets again left 127 markers against the nets that
# it held. The global router's estimate read 81.3 ps at SS where the
# extraction of the routed block read 83.4 ps, on the leaf that sign-off found
# at 70.6 ps at TT. The clock gates' pins count too, since gates behind a delay
# buffer that drives nine or ten of them read 233 ps at SS and were among the
# latest of the tree.
# The placement estimate in between resets the parasitics' state, without
# which repair_design stopped with EST-0104 after the cells were resized.
repair_clock_pin_slew 1
estimate_parasitics -placement
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental -congestion_report_file $reports/congestion_clock_slew.rpt]
estimate_parasitics -global_routing
time_ports_on_parasitics
estimate_parasitics -global_routing

# Repair slew, capacitance and fanout on the routed wires
repair_design_with_scan -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt]

# Repair setup and hold, then again with the margins
estimate_parasitics -global_routing
time_ports_on_parasitics
estimate_parasitics -global_routing
repair_corners
report_corners "global route, before the margins"
set delay_cells [get_lib_cells [dict get $closure hold_cells]]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_dont_use $delay_cells
# Hold repair keeps the setup margin: with -setup_margin 0 in run c5's first
# global route it left two hold cells on the input path from request_data[1],
# whose setup slack fell from +30 to -23.5 ps after the incremental route.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_buffer_removal
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt]

# Repair antennas
set violations [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$violations} {
  repair_antennas -iterations [dict get $closure antenna_iterations] -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $reports/antenna_global_route.rpt
}

# Check legality and supplies
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  utl::error FLW 70 "$violations placement violations"
}
check_supply_pins
report_cell_mix "global route"

# Report congestion and the slow and fast corners
estimate_parasitics -global_routing
time_ports_on_parasitics
estimate_parasitics -global_routing
if {$overflow eq ""} {
  puts "global route: the incremental route after repair printed no overflow table"
} else {
  puts "global route: overflow $overflow after repair"
}
report_corners "global route"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $::env(SGE_RESULTS)/8_global_route.odb
