# Salzwedel-SGE detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

set ::clock_tree_built 1
load_corners $::env(SGE_RESULTS)/8_global_route.odb
set closure [dict get [settings] closure]
set reports $::env(SGE_RESULTS)/reports
file mkdir $reports

# Route within the layers that load_corners set
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# Repair antennas and route again
set round 0
while {[check_antennas] && $round < [dict get $closure antenna_iterations]} {
  repair_antennas
  detailed_route {*}$route_options
  incr round
}

# Check the routing
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna_detail_route.rpt]
puts "detailed route: $violations router violations, $antennas antenna violations"
if {$violations || $antennas || ![design_is_routed]} {
  write_stage $::env(SGE_RESULTS)/9_detail_route_failed.odb
  utl::error FLW 80 "routing is not clean"
}
check_supply_pins
write_stage $::env(SGE_RESULTS)/9_detail_route.odb

# Report the slow and fast corners on extracted wires
extract_corners $reports/9_detail_route.spef
time_ports_on_parasitics
report_corners "detailed route"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
