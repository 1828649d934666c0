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
# A held net of at most eco_partner_pins pins on a cell that one of the
# marker's own nets also reaches is routed again with it. In run r12-2's
# timing ECO the markers that stayed lay between the pins of one OA211x2 (A1
# on a split net, B on a two-pin net from the NAND2 beside it), and routing
# the split net alone around growing obstructions went from 6 to 9 and 12
# violations in three rounds.
set eco_partner_pins 4
proc boxes_overlap_or_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
proc net_instances {net} {
  return [lmap iterm [$net getITerms] {$iterm getInst}]
}
# A marker at the same place as in an earlier round also routes its held
# partner of at most eco_persistent_pins pins again, unless the partner
# reaches a clock pin, and its keepout stays even over a pin of a net being
# routed. In r12-2's timing ECO three markers between nets routed over the
# new cells and held neighbours stood through rounds 2 to 4 with their own
# nets routed alone (at 4ccf214). At 78ae1b8, which took such partners up to
# 8 pins, two stood through rounds 2 to 4 beside partners of 20 and 21 pins,
# and at 5139371, which took partners of any size, the rerouted partners
# brought markers of their own: 14 markers went to 6, 7, 3, 4, 2, 5, and on
# a copy of the last database to 2, 4 and 3, moving west with the partners.
set eco_persistent_pins 8
proc reaches_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set handle [open $reports/eco_keepouts.txt]
set earlier [dict create]
foreach line [split [string trim [read $handle]] \n] {
  dict set earlier $line 1
}
close $handle
set handle [open $reports/eco_keepouts.txt a]
set names [dict create]
set partners {}
foreach marker $markers {
  set pair [lmap name [lsort -unique [regexp -all -inline {net:\S+} $marker]] {string range $name 4 end}]
  set own [lmap name $pair {expr {[dict exists $routed $name] ? $name : [continue]}}]
  foreach name [expr {[llength $own] ? $own : $pair}] {
    dict set names $name 1
  }
  set persistent 0
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
         -> x0 y0 x1 y1 layer]} {
    set persistent [dict exists $earlier [list $layer $x0 $y0 $x1 $y1]]
  }
  foreach name $pair {
    if {$name in $own || ![llength $own]} {
      continue
    }
    set other [$block findNet $name]
    if {$other eq "NULL" || [$other isSpecial] || [$other getSigType] ne "SIGNAL"} {
      continue
    }
    set count [llength [$other getITerms]]
    if {$persistent && $count <= $eco_persistent_pins && ![reaches_clock_pin $other]} {
      dict set names $name 1
      dict set routed $name 1
      lappend partners $name
      continue
    }
    if {$count > $eco_partner_pins} {
      continue
    }
    set cells [net_instances $other]
    foreach own_name $own {
      set own_net [$block findNet $own_name]
      if {$own_net ne "NULL" && [llength [lmap inst [net_instances $own_net] {expr {$inst in $cells ? $inst : [continue]}}]]} {
        dict set names $name 1
        dict set routed $name 1
        lappend partners $name
        break
      }
    }
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
          -> x0 y0 x1 y1 layer]} {
    utl::error FLW 123 "no box in the marker: $marker"
  }
  puts $handle [list $layer $x0 $y0 $x1 $y1]
}
close $handle
if {[llength $partners]} {
  set handle [open $reports/eco_routed_nets.txt a]
  foreach name [lsort -unique $partners] {
    puts $handle $name
  }
  close $handle
}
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
eco_step "read $odb, [llength $markers] markers, [llength $nets] nets to route again, [llength [lsort -unique $partners]] of them held partners"

# Put the obstructions in place
# An obstruction over a pin of a net to be routed leaves the pin no access,
# and the router then shorts the net to it: in r12-2's timing ECO such shorts
# were most of the violations after the second round. Those keepouts are left
# out in this round, unless their marker came back from an earlier round.
set handle [open $reports/eco_keepouts.txt]
set keepouts [split [string trim [read $handle]] \n]
close $handle
set pins {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set seen [dict create]
foreach keepout $keepouts {
  dict incr seen $keepout
}
set obstructions {}
set obstruction_boxes {}
set skipped 0
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $name]
  set grow [$layer getPitch]
  set box [list [expr {[microns $x0] - $grow}] [expr {[microns $y0] - $grow}] \
             [expr {[microns $x1] + $grow}] [expr {[microns $y1] + $grow}]]
  set on_pin 0
  if {[dict get $seen $keepout] > 1} {
    set pins_here {}
  } else {
    set pins_here $pins
  }
  foreach pin $pins_here {
    if {[boxes_overlap $box $pin]} {
      set on_pin 1
      break
    }
  }
  if {$on_pin} {
    incr skipped
    continue
  }
  lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  lappend obstruction_boxes [list $name {*}$box]
}
eco_step "[llength $obstructions] obstructions at the markers of this round and the ones before, $skipped left out over pins of the nets to route"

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
set kept 0
if {$violations} {
  set handle [open $reports/eco_route_drc.rpt]
  set found [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} [read $handle]]
  close $handle
  set handle [open $reports/eco_route_check.rpt a]
  # A short to one of this round's own obstructions is left out: the
  # obstruction is gone from the written database, and the checker above,
  # which runs on that database, judges the wire against every other net. In
  # r12-2's timing ECO at bcba1c9 round 3 ended with no checker marker and
  # two such shorts, which then stood as markers for the next rounds.
  set found [lmap marker $found {
    set ours 0
    if {[string match "*obstruction:*" $marker] &&
        [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
           -> x0 y0 x1 y1 layer]} {
      set box [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
      foreach obstruction $obstruction_boxes {
        if {[lindex $obstruction 0] eq $layer && [boxes_overlap_or_touch $box [lrange $obstruction 1 end]]} {
          set ours 1
          break
        }
      }
    }
    expr {$ours ? [continue] : $marker}
  }]
  foreach marker $found {
    puts $handle $marker
  }
  close $handle
  set kept [llength $found]
}
eco_step "[llength $left] markers of the router's checker and $violations router violations left, $kept of them kept as markers"
