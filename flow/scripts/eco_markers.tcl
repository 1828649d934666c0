# Salzwedel-SGE ECO marker round

source [file join [file dirname [info script]] eco_common.tcl]

# Read the written database
set odb $::env(ECO_MARKER_ODB)
set reports $::env(ECO_MARKER_REPORTS)
read_db $odb
set block [ord::get_db_block]
set routing [dict get [settings] routing]
set_routing_layers -signal [join [dict get $routing signal_layers] -] \
  -clock [join [dict get $routing clock_layers] -]

# Collect both nets of each marker
set handle [open $reports/eco_route_check.rpt]
set markers [read $handle]
close $handle
set nets {}
foreach name [lsort -unique [regexp -all -inline {net:\S+} $markers]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 120 "marker net [string range $name 4 end] is no routed signal net of $odb"
  }
  lappend nets $net
}
if {![llength $nets]} {
  utl::error FLW 121 "no marker in $reports/eco_route_check.rpt"
}
eco_step "read $odb, [llength $nets] nets in the markers"

# Give them new guides and route them with the rest held
# One routing pass only: routed again in the same session, a net that kept
# its guides from before stopped the router with DRT-0218. A violation that the
# pass leaves goes to the next round with the checker's markers.
start_incremental_route
destroy_wires $nets
global_route -end_incremental
forget_pin_access
set held [hold_routed_nets]
eco_step "routing [llength $nets] nets, [llength $held] routed nets held as special wires"
set failed [catch {route_in_detail $reports} message]
release_held_nets $held
if {$failed} {
  error $message
}
set violations [drt::detailed_route_num_drvs]
set unrouted [unrouted_nets]
eco_step "routed [llength $nets] nets, $violations violations, [llength $unrouted] nets without wires"
if {[llength $unrouted]} {
  write_db $reports/eco_markers_failed.odb
  utl::error FLW 122 "[llength $unrouted] nets are left without wires, see $reports/eco_markers_failed.odb"
}
write_db $odb
if {[info exists ::env(ECO_MARKER_DEF)]} {
  write_def $::env(ECO_MARKER_DEF)
}

# Check the same nets again, and add the router's own violations
set left [check_routed_nets $nets $reports/eco_route_check.rpt]
if {$violations} {
  set handle [open $reports/eco_route_drc.rpt]
  set found [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} [read $handle]]
  close $handle
  set handle [open $reports/eco_route_check.rpt a]
  foreach marker $found {
    puts $handle $marker
  }
  close $handle
}
eco_step "[llength $left] markers of the router's checker and $violations router violations left"
