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

# Repair the flagged places with the nets around them live
# Held as special wires, the other nets hide some rules from the router: it
# applies no corner-spacing or end-of-line rule between a net that it routes
# and a held one (runs reset-r2 to reset-r7), so routing flagged nets again
# beside held nets made new markers in every round. Here the nets with a
# shape near a flagged place keep their wires and stay plain nets, and only
# the rest are held. The router's first iteration routes no net, since every
# net has wires, and its checker then sees each flagged place as a marker
# between live nets. Its repair iterations rip up and route again only the
# nets of its markers, inside workers of a few GCells, and every shape that a
# worker can reach is live, so the router sees every rule there. On a routed
# copy of a small block this cleared the three markers that holding had left,
# and routed 12 nets again.
set handle [open $reports/reset_flagged.rpt]
set text [read $handle]
close $handle
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set worker 5
set reach [expr {($worker + 2) * $gcell}]
set boxes {}
foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} $text] {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x0 y0 x1 y1]} {
    utl::error FLW 144 "no box in the marker: $marker"
  }
  lappend boxes [bloat [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]] $reach]
}
if {![llength $boxes]} {
  utl::error FLW 145 "no flagged place in $reports/reset_flagged.rpt"
}

# Each net's shapes, as a list that tells whether the router changed them
proc wire_shapes {wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

set live [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set box [wire_box $wire]
  if {$box eq {}} {
    continue
  }
  set near 0
  foreach flagged $boxes {
    if {[boxes_overlap $box $flagged]} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  set shapes [wire_shapes $wire]
  set near 0
  foreach shape $shapes {
    set rect [lrange $shape 1 4]
    foreach flagged $boxes {
      if {[boxes_overlap $rect $flagged]} {
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  if {$near} {
    dict set live $net [list $wire $shapes]
  }
}
eco_step "read $odb, [llength $boxes] flagged places, [dict size $live] nets within\
  [format %.2f [um $reach]] um of one stay live"

# Hold every other routed net, with its patches
# The live nets' wires are detached while the others are held, so that
# hold_routed_nets passes them by, and attached again before routing.
forget_pin_access
dict for {net entry} $live {
  [lindex $entry 0] detach
}
set held [hold_routed_nets_with_patches $reports]
dict for {net entry} $live {
  [lindex $entry 0] attach $net
}

# Find the markers among the live nets, then repair them in small workers
# The arguments of drt::step_dr are as in step_router (eco_common.tcl): the
# first iteration routes only nets without wires (rip-up mode 3), of which
# there are none, and the repair iterations rip up the nets of markers (mode
# 0) without following guides. The first iteration visits every worker of the
# die, so its workers are as large as the first pass's: in workers of 5
# GCells it had done a tenth of the die after 10 minutes (run reset-r8).
set failed [catch {
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -single_step_dr
  drt::step_dr 21 0 8 8 32 8 0.95 3 1
  eco_step "the router's checker found [drt::detailed_route_num_drvs] markers among the live nets"
  foreach offset {-2 -4 -1 -3} {
    if {![drt::detailed_route_num_drvs]} {
      break
    }
    drt::step_dr $worker $offset 8 8 32 16 0.95 0 0
    eco_step "repair iteration at offset $offset, [drt::detailed_route_num_drvs] markers"
  }
  drt::step_end
} message]
release_held_nets $held
if {$failed} {
  error $message
}
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  write_db $reports/reset_round_failed.odb
  utl::error FLW 146 "[llength $unrouted] nets are left without wires, see $reports/reset_round_failed.odb"
}
write_db $odb
write_def $::env(RESET_ROUND_DEF)

# Hand the nets that the router changed and its markers to the next round
# A marker counts, as in the check, when it lies between a net that the ECO
# routed and another net or cell: markers between two nets that the ECO never
# touched stand in the start as well.
set changed {}
dict for {net entry} $live {
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_shapes $wire] ne [lindex $entry 1]} {
    lappend changed $net
  }
}
set handle [open $reports/reset_routed_nets.txt a]
foreach net $changed {
  if {![dict exists $routed $net]} {
    puts $handle [$net getName]
    dict set routed $net 1
  }
}
close $handle
set names [dict create]
foreach net [dict keys $routed] {
  dict set names "net:[$net getName]" 1
}
set handle [open $reports/eco_route_drc.rpt]
set text [read $handle]
close $handle
set kept {}
foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} $text] {
  set sources [lsort -unique [regexp -all -inline {(?:net|inst):\S+} $marker]]
  set own [lmap name $sources {expr {[dict exists $names $name] ? $name : [continue]}}]
  if {[llength $own]} {
    lappend kept $marker
  }
}
set handle [open $reports/reset_flagged.rpt w]
foreach marker $kept {
  puts $handle $marker
}
close $handle
puts "reset round: [llength $changed] nets routed again, [llength $kept] router markers on the ECO's nets,\
  [expr {[drt::detailed_route_num_drvs] - [llength $kept]}] between other nets"
