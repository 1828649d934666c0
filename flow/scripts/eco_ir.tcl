# Salzwedel-SGE IR-drop ECO

source [file join [file dirname [info script]] eco_common.tcl]
package require json::write

set ::clock_tree_built 1
load_corners $::env(ECO_IR_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(ECO_DIR)
set reports $::env(ECO_REPORTS)
file mkdir $out $reports
eco_step "read $::env(ECO_IR_IN)"

# Time the input on the parasitics that sign-off extracted
# The port budgets refer to the register nearest the mean clock arrival, so
# the constraints are read again on the parasitics. Without that, run c7's
# routed database read -9.7 ps of hold at FF on port paths where sign-off
# read +2.2 ps, and the ECO repaired 129 cells that needed nothing.
foreach corner {slow fast} spef $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}
time_ports_on_parasitics
report_corners "before the IR ECO"
set timing_before [dict create]
foreach {corner side} {slow max slow min fast min} {
  dict set timing_before "${corner}_$side" [format %.1f [worst_slack $corner $side]]
}
eco_step "timed the input"

# Name the strap layers
# The vertical straps go on the top signal layer, between the supply layers
# next to it.
set strap_layer [$tech findLayer [lindex [dict get [settings] routing signal_layers] end]]
set lower_layer [[$strap_layer getLowerLayer] getLowerLayer]
set upper_layer [[$strap_layer getUpperLayer] getUpperLayer]
set top_layer [[$upper_layer getUpperLayer] getUpperLayer]
if {[$strap_layer getDirection] ne "VERTICAL" || [$upper_layer getDirection] ne "HORIZONTAL"} {
  utl::error FLW 110 "[$strap_layer getName] must run vertically and [$upper_layer getName] horizontally"
}
set strap [$strap_layer getName]
set lower [$lower_layer getName]
set upper [$upper_layer getName]
set top [$top_layer getName]
puts "straps on $strap between $lower and $upper, joined to $top"

# Measure the pitch of a net's straps on a layer, across their direction
proc strap_pitch {net layer} {
  set index [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" ? 0 : 1}]
  set bands [lsort -integer -unique [lmap strap [net_straps $net $layer] {lindex $strap $index}]]
  set steps {}
  for {set i 1} {$i < [llength $bands]} {incr i} {
    lappend steps [expr {[lindex $bands $i] - [lindex $bands [expr {$i - 1}]]}]
  }
  return [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]]
}
set pitch [strap_pitch [$block findNet VDD] $upper]
puts [format "%s straps of each net stand %.2f um apart" $upper [um $pitch]]
set grid_pitch [strap_pitch [$block findNet VDD] $strap]
if {$grid_pitch eq ""} {
  set grid_pitch $pitch
}
puts [format "%s straps of each net stand %.2f um apart" $strap [um $grid_pitch]]

# Find the hot spots
# Places over the limit within one upper strap pitch of each other form one hot
# spot, and its region reaches one pitch further, so that the new straps meet
# the existing mesh beyond it on every side.
exec $::env(ECO_PYTHON) [file join [file dirname [info script]] ../../scripts/ir_hotspots.py] \
  --ir $::env(ECO_IR_DROP) --limits $::env(ECO_LIMITS) --margin [um $pitch] --database $::env(ECO_IR_IN) \
  --out $out/ir_hotspots.json >@ stdout 2>@ stderr
set hotspots [read_json $out/ir_hotspots.json]
eco_step "found [llength [dict get $hotspots regions]] hot spots"

# Add straps and vias in each region
# Vertical straps have the power grid's own width on their layer, the widest
# of the layer's width table that the deck's maximum of 0.64 um allows. They
# stand a quarter of the grid's pitch on that layer apart (2.7 um), which cleared
# the hot spots of the trial database, where twice as many gained only 0.04%.
# New upper straps also take vias to the grid's own vertical straps. The via
# arrays keep the cut pitches that the power grid uses (78 nm on V6 and V7,
# 114 nm on V8), which meet the deck's cut spacing.
set strap_width [microns [dict get [settings] power m7_width_um]]
set strap_pitch [expr {$grid_pitch / 4}]
set core [$block getCoreArea]
set regions {}
set added [dict create]
foreach layer [list $strap $upper] {
  dict set added $layer [dict create straps 0 length_um 0.0]
}
foreach cut [list [[$strap_layer getLowerLayer] getName] [[$strap_layer getUpperLayer] getName] [[$upper_layer getUpperLayer] getName]] {
  dict set added $cut [dict create arrays 0 cuts 0]
}
foreach region [dict get $hotspots regions] {
  set name [dict get $region name]
  set net [$block findNet [dict get $region net]]
  lassign [dict get $region box] x0 y0 x1 y1
  set box [list [expr {max([microns $x0], [$core xMin])}] [expr {max([microns $y0], [$core yMin])}] \
    [expr {min([microns $x1], [$core xMax])}] [expr {min([microns $y1], [$core yMax])}]]
  set shapes [layer_shapes [list $strap $upper] [bloat $box $pitch]]
  set strap_obstacles [lmap shape [dict get $shapes $strap] {lrange $shape 0 3}]
  set upper_shapes [lmap shape [dict get $shapes $upper] {lrange $shape 0 3}]
  set upper_others [lmap shape [dict get $shapes $upper] {
    if {[lindex $shape 4] eq [$net getName]} continue
    lrange $shape 0 3
  }]

  # Extend the net's upper straps across the region, then fill the gaps
  set pieces [strap_extensions $upper $box [net_straps $net $upper] $upper_others]
  set upper_width [expr {[lindex [net_straps $net $upper] 0 3] - [lindex [net_straps $net $upper] 0 1]}]
  set gaps [gap_straps $upper $box $upper_width [concat $upper_shapes $pieces] [concat $upper_shapes $pieces]]

  # Place the vertical straps across the lower and upper straps
  set above [concat [net_straps $net $upper] $pieces $gaps]
  set verticals [vertical_straps $strap $box $strap_width $strap_pitch $strap_obstacles [net_straps $net $lower] $above]

  # Keep the gap straps that a vertical strap of the grid or the ECO, or a top strap, joins
  set top_straps [net_straps $net $top]
  set grid_verticals [net_straps $net $strap]
  set gaps [lmap gap $gaps {
    if {![llength [crossings $gap [concat $grid_verticals $verticals]]] && ![llength [crossings $gap $top_straps]]} continue
    set gap
  }]

  # Draw the straps and their vias
  set swire [odb::dbSWire_create $net ROUTED]
  foreach piece [concat $pieces $gaps] {
    odb::dbSBox_create $swire $upper_layer {*}$piece STRIPE
  }
  foreach vertical $verticals {
    odb::dbSBox_create $swire $strap_layer {*}$vertical STRIPE
  }
  set vias [dict create]
  foreach vertical $verticals {
    dict lappend vias [[$strap_layer getLowerLayer] getName] {*}[crossings $vertical [net_straps $net $lower]]
    dict lappend vias [[$strap_layer getUpperLayer] getName] {*}[crossings $vertical $above]
  }
  foreach piece [concat $pieces $gaps] {
    dict lappend vias [[$strap_layer getUpperLayer] getName] {*}[crossings $piece $grid_verticals]
    dict lappend vias [[$upper_layer getUpperLayer] getName] {*}[crossings $piece $top_straps]
  }
  set placed [dict create]
  foreach {cut spacing enclosure} [list \
      [[$strap_layer getLowerLayer] getName] 46 11 \
      [[$strap_layer getUpperLayer] getName] 46 11 \
      [[$upper_layer getUpperLayer] getName] 74 20] {
    set crossings [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : {}}]
    lassign [place_vias $swire $cut $crossings $spacing $enclosure] arrays cut_count
    dict set placed $cut $arrays
    dict set added $cut arrays [expr {[dict get $added $cut arrays] + $arrays}]
    dict set added $cut cuts [expr {[dict get $added $cut cuts] + $cut_count}]
  }
  foreach {layer boxes} [list $upper [concat $pieces $gaps] $strap $verticals] {
    set length 0.0
    foreach piece $boxes {
      lassign $piece bx0 by0 bx1 by1
      set length [expr {$length + [um [expr {max($bx1 - $bx0, $by1 - $by0)}]]}]
    }
    dict set added $layer straps [expr {[dict get $added $layer straps] + [llength $boxes]}]
    dict set added $layer length_um [expr {[dict get $added $layer length_um] + $length}]
  }
  lappend regions [list $name [$net getName] $box]
  eco_step [format "%s (%s): %d %s extensions, %d %s gap straps, %d %s straps, via arrays %s" \
    $name [$net getName] [llength $pieces] $upper [llength $gaps] $upper [llength $verticals] $strap $placed]
}

# Check that each supply is still one piece
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Spread the clock buffers in the hot spots
# A leaf buffer of a clock tree that stands where the drop map is over the limit
# moves to the coolest map cell within one upper strap pitch that no other
# moved buffer has taken. Its leaf net then grows by at most that pitch.
set map [dict get $hotspots map]
lassign [dict get $map origin_um] map_x map_y
set cell [dict get $map cell_um]
set shares [dict get $map share]
proc share_at {column row} {
  upvar shares shares
  if {$row < 0 || $row >= [llength $shares] || $column < 0 || $column >= [llength [lindex $shares 0]]} {
    return ""
  }
  return [lindex $shares $row $column]
}
set reach [expr {int(ceil([um $pitch] / $cell))}]
set taken [dict create]
set moves {}
set snapshot [cell_snapshot]
remove_fillers
start_incremental_route
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set output [$inst findITerm Y]
  if {![string match BUF* [$master getName]] || $output eq "NULL" || [$output getNet] eq "NULL" \
      || [[$output getNet] getSigType] ne "CLOCK" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set leaf 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  set bbox [$inst getBBox]
  set x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
  set y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  set column [expr {int(($x - $map_x) / $cell)}]
  set row [expr {int(($y - $map_y) / $cell)}]
  set share [share_at $column $row]
  if {!$leaf || $share eq "" || $share <= 1.0} {
    continue
  }
  set best ""
  set best_share $share
  for {set other_row [expr {$row - $reach}]} {$other_row <= $row + $reach} {incr other_row} {
    for {set other_column [expr {$column - $reach}]} {$other_column <= $column + $reach} {incr other_column} {
      set other [share_at $other_column $other_row]
      set distance [expr {hypot(($other_column - $column) * $cell, ($other_row - $row) * $cell)}]
      if {$other ne "" && $other > 0 && $other < $best_share && $distance <= [um $pitch] \
          && ![dict exists $taken $other_column,$other_row]} {
        set best [list $other_column $other_row]
        set best_share $other
      }
    }
  }
  if {$best eq ""} {
    continue
  }
  dict set taken [join $best ,] 1
  lassign $best new_column new_row
  set new_x [expr {$map_x + ($new_column + 0.5) * $cell}]
  set new_y [expr {$map_y + ($new_row + 0.5) * $cell}]
  $inst setLocation [expr {[microns $new_x] - [$master getWidth] / 2}] [expr {[microns $new_y] - [$master getHeight] / 2}]
  lappend moves [list [$inst getName] $x $y $share $best_share]
}
set moved [changed_cells $snapshot]
if {[llength $moved]} {
  legalise_only $moved
}
foreach move $moves {
  lassign $move name x y share new_share
  set bbox [[$block findInst $name] getBBox]
  puts [format "moved %-45s from (%.2f, %.2f) to (%.2f, %.2f) um, drop map %.2f to %.2f of the limit" $name $x $y \
    [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]] $share $new_share]
}
eco_step "moved [llength $moves] clock buffers"

# Repair the timing where it fails
repair_violations
set changed [changed_cells $snapshot]
legalise_only $changed
report_corners "after the IR ECO's repair, before routing"
eco_step "[llength $changed] cells moved, new or resized"

# Route the changed nets again
# With no hot spot and nothing failing, nothing changed and nothing is routed.
if {[llength $changed]} {
  set rerouted [reroute_cells $changed $reports]
} else {
  global_route -end_incremental
  set rerouted 0
}
eco_step "routed $rerouted nets again"

# Fill the rows again
set fill {}
foreach cell_name [dict get [settings] closure fill_cells] {
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match ${cell_name}_ASAP7_75t_* [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
}
filler_placement $fill
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  utl::error FLW 111 "$violations placement violations after fill"
}
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
eco_step "filled"

# Write the database and the DEF
write_stage $out/sge_eco.odb
write_def $out/sge_eco.def
# The markers' nets are routed again on the written database, which then
# writes the DEF again too.
set ::env(ECO_MARKER_DEF) $out/sge_eco.def
repair_markers_apart $out/sge_eco.odb $reports
puts "wrote $out/sge_eco.def"

# List the regions that the ECO touched, for the region-scoped DRC
# Each strap region counts, and so does the span of each changed cell's nets.
set touched [lmap region $regions {
  lassign $region name net box
  list $name [lmap value $box {um $value}]
}]
set boxes {}
foreach net [signal_nets $changed] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs [um $x]
      lappend ys [um $y]
    }
  }
  if {[llength $xs]} {
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - 1}] [expr {[tcl::mathfunc::min {*}$ys] - 1}] \
      [expr {[tcl::mathfunc::max {*}$xs] + 1}] [expr {[tcl::mathfunc::max {*}$ys] + 1}]]
  }
}
set merged {}
foreach box $boxes {
  set joined 1
  while {$joined} {
    set joined 0
    set kept {}
    foreach other $merged {
      if {[boxes_overlap $box $other]} {
        set box [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
          [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]]
        set joined 1
      } else {
        lappend kept $other
      }
    }
    set merged $kept
  }
  lappend merged $box
}
set index 0
foreach box $merged {
  lappend touched [list "cells_$index" $box]
  incr index
}
set handle [open $out/eco_regions.json w]
puts $handle [json::write array {*}[lmap region $touched {
  lassign $region name box
  json::write object name [json::write string $name] box [json::write array {*}[lmap value $box {format %.3f $value}]]
}]]
close $handle
puts "wrote $out/eco_regions.json with [llength $touched] regions"

# Report both corners on the extracted routing
extract_apart $out/sge_eco.odb $out/sge_eco.spef
report_corners "after the IR ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing_after [dict create]
foreach {corner side} {slow max slow min fast min} {
  dict set timing_after "${corner}_$side" [format %.1f [worst_slack $corner $side]]
}
eco_step "timed the output"

# Write the summary
set new_cells 0
set resized 0
foreach inst $changed {
  if {![dict exists $snapshot [$inst getName]]} {
    incr new_cells
  } elseif {[lindex [dict get $snapshot [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
proc json_dict {values} {
  set pairs {}
  dict for {key value} $values {
    lappend pairs $key [expr {[string is double -strict $value] ? $value : [json::write string $value]}]
  }
  return [json::write object {*}$pairs]
}
set handle [open $out/eco_summary.json w]
puts $handle [json::write object \
  input [json::write string $::env(ECO_IR_IN)] \
  regions [json::write array {*}[lmap region $regions {
    lassign $region name net box
    json::write object name [json::write string $name] net [json::write string $net] \
      box [json::write array {*}[lmap value $box {format %.3f [um $value]}]]
  }]] \
  added [json::write object {*}[concat {*}[lmap {key value} $added {list $key [json_dict $value]}]]] \
  clock_buffers_moved [llength $moves] \
  cells_new $new_cells \
  cells_resized $resized \
  nets_rerouted $rerouted \
  slack_before_ps [json_dict $timing_before] \
  slack_after_ps [json_dict $timing_after] \
  seconds [expr {([clock milliseconds] - $::eco_start) / 1000}]]
close $handle
puts "wrote $out/eco_summary.json"
