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

# Collect the nets to route again and the places to keep them out of
# A marker pairs a net that the ECO routed with a held one, and the router
# does not see the rule that the pair breaks while the other is held. Routed
# again over the same guides and obstacles, the ECO's net took the same place,
# and routing both nets again spread the markers to the held net's own
# neighbours: on the IR-drop ECO's probe of the full-size database (make
# eco-probe) six rounds went from 8 to 91 markers. So only the ECO's own nets
# are routed again, and each marker's box, grown by its layer's pitch, stays an
# obstruction on its layer while they are routed, in this round and every later
# one. A marker between two held nets routes both again.
set routed [dict create]
set handle [open $reports/eco_routed_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle
set handle [open $reports/eco_route_check.rpt]
set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} [read $handle]]
close $handle
set handle [open $reports/eco_keepouts.txt a]
set names [dict create]
foreach marker $markers {
  set pair [lmap name [lsort -unique [regexp -all -inline {net:\S+} $marker]] {string range $name 4 end}]
  set own [lmap name $pair {expr {[dict exists $routed $name] ? $name : [continue]}}]
  foreach name [expr {[llength $own] ? $own : $pair}] {
    dict set names $name 1
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
          -> x0 y0 x1 y1 layer]} {
    utl::error FLW 123 "no box in the marker: $marker"
  }
  puts $handle [list $layer $x0 $y0 $x1 $y1]
}
close $handle
set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 120 "marker net $name is no routed signal net of $odb"
  }
  lappend nets $net
}
if {![llength $nets]} {
  utl::error FLW 121 "no marker in $reports/eco_route_check.rpt"
}
eco_step "read $odb, [llength $markers] markers, [llength $nets] nets to route again"

# Put the obstructions in place
set handle [open $reports/eco_keepouts.txt]
set keepouts [split [string trim [read $handle]] \n]
close $handle
set obstructions {}
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $name]
  set grow [$layer getPitch]
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {[microns $x0] - $grow}] [expr {[microns $y0] - $grow}] \
    [expr {[microns $x1] + $grow}] [expr {[microns $y1] + $grow}]]
}
eco_step "[llength $obstructions] obstructions at the markers of this round and the ones before"

# Give the nets new guides and route them with the rest held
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
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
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
