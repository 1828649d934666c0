# Salzwedel-SGE region DRC markers for a marker round

source [file join [file dirname [info script]] eco_common.tcl]

# Read the written database and the ECO's routed nets
set odb $::env(ECO_MARKER_ODB)
set reports $::env(ECO_MARKER_REPORTS)
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $reports/eco_routed_nets.txt]
set routed [lmap name [split [string trim [read $handle]] \n] {$block findNet $name}]
close $handle
set markers [read_json $::env(ECO_DRC_MARKERS)]

# Find the ECO's nets at each marker
# A via layer's marker is matched against the nets' cuts and a metal layer's
# against their wires, each grown by the layer's minimum spacing.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set handle [open $reports/eco_route_check.rpt w]
foreach marker $markers {
  set rule [dict get $marker rule]
  set layer [$tech findLayer [dict get $marker layer]]
  if {[dict get $marker layer] eq "null" || $layer eq "NULL"} {
    utl::error FLW 119 "region DRC marker of $rule lies on no routing or cut layer, so no net can be routed around it"
  }
  set name [$layer getName]
  set box [bloat [lmap value [dict get $marker box] {microns $value}] [expr {max([$layer getSpacing], 1)}]]
  set nets {}
  foreach net $routed {
    set wire [$net getWire]
    if {$net eq "NULL" || $wire eq "NULL"} {
      continue
    }
    set touching 0
    $iterator begin $wire
    while {!$touching && [$iterator getNextPath $path]} {
      while {!$touching && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set rects [lmap rect [via_rects $shape [list $name]] {lrange $rect 1 4}]
        } elseif {[[$shape getTechLayer] getName] eq $name} {
          set rects [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        } else {
          continue
        }
        foreach rect $rects {
          if {[boxes_overlap $rect $box]} {
            set touching 1
          }
        }
      }
    }
    if {$touching} {
      lappend nets [$net getName]
    }
  }
  if {![llength $nets]} {
    utl::error FLW 124 "no net that the ECO routed lies at the $rule marker at [dict get $marker box] um"
  }
  lassign [dict get $marker box] x0 y0 x1 y1
  puts $handle "violation type: $rule (region DRC)"
  puts $handle "  srcs: [join [lmap net $nets {string cat net: $net}] { }]"
  puts $handle "  bbox = ($x0, $y0) - ($x1, $y1) on Layer $name"
  puts "region DRC marker $rule at ($x0, $y0) - ($x1, $y1) um on $name: [join $nets {, }]"
}
close $handle
