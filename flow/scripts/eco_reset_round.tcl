# Salzwedel-SGE routing round of the reset ECO

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_reset_hold.tcl]

set odb $::env(RESET_ROUND_ODB)
set reports $::env(RESET_ROUND_REPORTS)
set mode $::env(RESET_ROUND_MODE)
read_db $odb
set block [ord::get_db_block]
set routing [dict get [settings] routing]
set_routing_layers -signal [join [dict get $routing signal_layers] -] \
  -clock [join [dict get $routing clock_layers] -]

# Read the nets that the ECO has routed so far
set routed [dict create]
set handle [open $reports/reset_routed_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 143 "routed net $name is not in $odb"
  }
  dict set routed $net 1
}
close $handle

# Check the routed nets against every other shape
# The boxes of the routed nets, 1 um larger, are joined where they overlap.
# A marker counts when it lies between a routed net and another net or cell.
# Markers of one net alone are left out, as in the sge_eco level's check.
if {$mode eq "check"} {
  set boxes {}
  foreach net [dict keys $routed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend boxes [bloat [wire_box $wire] [microns 1.0]]
    }
  }
  set joined {}
  foreach box $boxes {
    set merged 1
    while {$merged} {
      set merged 0
      set kept {}
      foreach other $joined {
        if {!$merged && [boxes_overlap $box $other]} {
          set box [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
            [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]]
          set merged 1
        } else {
          lappend kept $other
        }
      }
      set joined $kept
    }
    lappend joined $box
  }
  set names [dict create]
  foreach net [dict keys $routed] {
    dict set names "net:[$net getName]" 1
  }
  set seen [dict create]
  set index 0
  foreach box $joined {
    set part $reports/reset_check.part$index
    drt::check_drc -box $box -output_file $part -marker_name reset_check
    set source [open $part]
    set text [read $source]
    close $source
    file delete $part
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} $text] {
      set sources [lsort -unique [regexp -all -inline {(?:net|inst):\S+} $marker]]
      set own [lmap name $sources {expr {[dict exists $names $name] ? $name : [continue]}}]
      if {[llength $sources] >= 2 && [llength $own]} {
        dict set seen $marker 1
      }
    }
    incr index
  }
  set handle [open $reports/reset_flagged.rpt w]
  foreach marker [dict keys $seen] {
    puts $handle $marker
  }
  close $handle
  puts "reset check: [llength $joined] boxes, [dict size $seen] markers"
  exit
}

# Release the flagged nets and the routed nets near them
# Every net of a marker or violation loses its wires, and so does every net
# that the ECO routed with a shape within 1 um of one. In run reset-r7 the
# nets whose wires' bounding box met a marker were taken instead, 377 for 63
# markers, and the markers fell only from 77 to 63. Other nets that the ECO
# did not route keep their wires even when near, because the guides that the
# flow left them can miss pins and stop the router (DRT-0218).
set handle [open $reports/reset_flagged.rpt]
set text [read $handle]
close $handle
set boxes {}
set release [dict create]
foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} $text] {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x0 y0 x1 y1]} {
    utl::error FLW 144 "no box in the marker: $marker"
  }
  lappend boxes [bloat [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]] [microns 1.0]]
  foreach name [regexp -all -inline {net:\S+} $marker] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set release $net 1
    }
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [dict keys $routed] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $release $net]} {
    continue
  }
  set near 0
  $iterator begin $wire
  while {!$near && [$iterator getNextPath $path]} {
    while {!$near && [$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach box $boxes {
        if {[boxes_overlap $rect $box]} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    dict set release $net 1
  }
}
set nets [dict keys $release]
if {![llength $nets]} {
  utl::error FLW 145 "no net to route again in $reports/reset_flagged.rpt"
}
eco_step "read $odb, [llength $boxes] flagged boxes, [llength $nets] nets to route again"

# Give the nets new guides and route them with the rest held
start_incremental_route
destroy_wires $nets
global_route -end_incremental
forget_pin_access
set held [hold_routed_nets_with_patches $reports]
eco_step "routing [llength $nets] nets, [llength $held] routed nets held as special wires"
set failed [catch {route_in_detail $reports} message]
release_held_nets $held
if {$failed} {
  error $message
}
set violations [drt::detailed_route_num_drvs]
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  write_db $reports/reset_round_failed.odb
  utl::error FLW 146 "[llength $unrouted] nets are left without wires, see $reports/reset_round_failed.odb"
}
write_db $odb
write_def $::env(RESET_ROUND_DEF)

# Hand the router's violations and the routed nets to the next round
set handle [open $reports/reset_routed_nets.txt a]
foreach net $nets {
  if {![dict exists $routed $net]} {
    puts $handle [$net getName]
  }
}
close $handle
if {$violations} {
  file copy -force $reports/eco_route_drc.rpt $reports/reset_flagged.rpt
} else {
  close [open $reports/reset_flagged.rpt w]
}
puts "reset round: $violations router violations"
