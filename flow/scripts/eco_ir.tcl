# Salzwedel-SGE IR-drop ECO

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_ir_steps.tcl]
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

set pitch [strap_pitch [$block findNet VDD] $upper]
puts [format "%s straps of each net stand %.2f um apart" $upper [um $pitch]]
set grid_pitch [strap_pitch [$block findNet VDD] $strap]
if {$grid_pitch eq ""} {
  set grid_pitch $pitch
}
puts [format "%s straps of each net stand %.2f um apart" $strap [um $grid_pitch]]

# Size the straps
# Vertical straps have the power grid's own width on their layer, the widest
# of the layer's width table that the deck's maximum of 0.64 um allows. They
# stand a quarter of the grid's pitch on that layer apart (2.7 um), which cleared
# the hot spots of the trial database, where twice as many gained only 0.04%.
# New upper straps also take vias to the grid's own vertical straps. The via
# arrays keep the cut pitches that the power grid uses (78 nm on V6 and V7,
# 114 nm on V8), which meet the deck's cut spacing.
lassign [rail_layers [$block findNet VDD]] rail feed
puts "rails on $rail, fed by via stacks to the $feed straps"
set grid [dict create strap $strap lower $lower upper $upper top $top pitch $pitch \
  strap_width [microns [dict get [settings] power m7_width_um]] strap_step [expr {$grid_pitch / 4}] rail $rail feed $feed]
set core [$block getCoreArea]
set added [dict create]
foreach layer [list $strap $upper] {
  dict set added $layer [dict create straps 0 length_um 0.0]
}
foreach cut [list [[$strap_layer getLowerLayer] getName] [[$strap_layer getUpperLayer] getName] [[$upper_layer getUpperLayer] getName]] {
  dict set added $cut [dict create arrays 0 cuts 0]
}
dict set added rail_stacks [dict create stacks 0 blocked 0]

# Clear the design target in passes
# Places over the threshold within one upper strap pitch of each other form one
# hot spot, and its region reaches one pitch further, so that the new straps
# meet the existing mesh beyond it on every side. The clock leaf buffers in
# the hot places move out of them. Each pass then analyses the drop again on
# the changed grid and placement, and the next pass takes what is still over.
# The first pass reads the sge level's sign-off run, which must have judged
# the input database.
set target $::env(ECO_IR_TARGET_PCT)
set threshold [expr {$target - $::env(ECO_IR_GUARD_PCT)}]
set supply [exec sed -n {s/^Supply voltage *: *\([0-9.eE+-]*\) V$/\1/p} $::env(ECO_IR_DROP)/VDD.log]
puts "design target $target% of $supply V, passes clear every place over $threshold%"
set regions {}
set passes {}
set moves {}
set snapshot [cell_snapshot]
remove_fillers
start_incremental_route
set drop $::env(ECO_IR_DROP)
for {set pass 1} {1} {incr pass} {
  set folder $out/pass_$pass
  file mkdir $folder
  set options [list --ir $drop --threshold-pct $threshold --margin [um $pitch] --out $folder/ir_hotspots.json]
  if {$pass == 1} {
    lappend options --database $::env(ECO_IR_IN)
  }
  exec $::env(ECO_PYTHON) [file join $::eco_scripts ../../scripts/ir_hotspots.py] {*}$options >@ stdout 2>@ stderr
  set hotspots [read_json $folder/ir_hotspots.json]
  set record [dict create pass $pass drop [expr {$pass == 1 ? "sign-off run" : "pass [expr {$pass - 1}] analysis"}]]
  foreach net {VDD VSS} {
    set rail [dict get $hotspots rails $net]
    set worst [lindex [dict get $rail worst] 0]
    dict set record $net [dict create worst_pct [dict get $rail worst_pct] worst_mv [dict get $rail worst_mv] over [dict get $rail over] \
      worst_at "[dict get $worst instance] ([dict get $worst x], [dict get $worst y])"]
  }
  if {![llength [dict get $hotspots regions]]} {
    lappend passes $record
    eco_step "pass $pass: no place over $threshold%"
    break
  }
  if {$pass > $::env(ECO_IR_PASSES)} {
    lappend passes $record
    utl::error FLW 112 "after $::env(ECO_IR_PASSES) passes [dict get $record VDD over] VDD and [dict get $record VSS over] VSS places\
      are over $threshold%, worst VDD [dict get $record VDD worst_pct]% and VSS [dict get $record VSS worst_pct]%, see $folder/ir_hotspots.json"
  }

  # Add stacks, straps and vias in each region
  # Where the worst place's rail had crossings without a stack, its drop sits in
  # the rail, which upper straps do not relieve, so that region gets no upper
  # straps in this pass and the next analysis shows what is left.
  set pass_straps [dict create $strap 0 $upper 0]
  set pass_vias [dict create]
  set pass_stacks 0
  foreach region [dict get $hotspots regions] {
    set name p${pass}_[dict get $region name]
    set net [$block findNet [dict get $region net]]
    lassign [dict get $region box] x0 y0 x1 y1
    set box [list [expr {max([microns $x0], [$core xMin])}] [expr {max([microns $y0], [$core yMin])}] \
      [expr {min([microns $x1], [$core xMax])}] [expr {min([microns $y1], [$core yMax])}]]
    set fed [feed_rails $net $box $grid]
    dict set added rail_stacks stacks [expr {[dict get $added rail_stacks stacks] + [dict get $fed stacks]}]
    dict set added rail_stacks blocked [expr {[dict get $added rail_stacks blocked] + [dict get $fed blocked]}]
    incr pass_stacks [dict get $fed stacks]
    set worst_y [microns [lindex [dict get $region worst_at] 1]]
    set worst_rail_fed 0
    foreach y [dict get $fed rails] {
      if {abs($y - $worst_y) <= [microns 0.1]} {
        set worst_rail_fed 1
      }
    }
    if {$worst_rail_fed} {
      set drawn [dict create $upper {} $strap {} extensions 0 gaps 0 vias {}]
    } else {
      set drawn [draw_straps $net $box $grid]
    }
    foreach layer [list $upper $strap] {
      set length 0.0
      foreach piece [dict get $drawn $layer] {
        lassign $piece bx0 by0 bx1 by1
        set length [expr {$length + [um [expr {max($bx1 - $bx0, $by1 - $by0)}]]}]
      }
      dict set added $layer straps [expr {[dict get $added $layer straps] + [llength [dict get $drawn $layer]]}]
      dict set added $layer length_um [expr {[dict get $added $layer length_um] + $length}]
      dict incr pass_straps $layer [llength [dict get $drawn $layer]]
    }
    dict for {cut placed} [dict get $drawn vias] {
      lassign $placed arrays cuts
      dict set added $cut arrays [expr {[dict get $added $cut arrays] + $arrays}]
      dict set added $cut cuts [expr {[dict get $added $cut cuts] + $cuts}]
      dict incr pass_vias $cut $arrays
    }
    lappend regions [list $name [$net getName] $box]
    eco_step [format "pass %d, %s (%s, %d places, worst %.2f mV): %d rail stacks (%d crossings blocked), %d %s extensions, %d %s gap straps, %d %s straps, via arrays %s" \
      $pass $name [$net getName] [dict get $region places] [dict get $region worst_mv] [dict get $fed stacks] [dict get $fed blocked] \
      [dict get $drawn extensions] $upper [dict get $drawn gaps] $upper [llength [dict get $drawn $strap]] $strap [dict get $drawn vias]]
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }

  # Move the clock leaf buffers out of the hot places
  set pass_moves [move_clock_buffers [dict get $hotspots map] $pitch]
  set moved [changed_cells $snapshot]
  if {[llength $moved]} {
    legalise_only $moved
  }
  foreach move $pass_moves {
    lassign $move inst x y share new_share
    set bbox [$inst getBBox]
    set new_x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    set new_y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    puts [format "moved %-45s from (%.2f, %.2f) to (%.2f, %.2f) um, drop map %.2f to %.2f of the threshold" \
      [$inst getName] $x $y $new_x $new_y $share $new_share]
    lappend moves [list [$inst getName] $pass $x $y $new_x $new_y $share $new_share]
  }
  dict set record regions [lmap region [dict get $hotspots regions] {
    list p${pass}_[dict get $region name] [dict get $region net] [dict get $region places] [dict get $region worst_mv]
  }]
  dict set record rail_stacks $pass_stacks
  dict set record straps $pass_straps
  dict set record via_arrays $pass_vias
  dict set record clock_buffers_moved [lmap move $pass_moves {[lindex $move 0] getName}]
  lappend passes $record
  eco_step "pass $pass: [llength [dict get $hotspots regions]] hot spots, $pass_stacks rail stacks, [llength $pass_moves] clock buffers moved"

  # Analyse the drop again
  write_db $folder/sge.odb
  analyse_drop $folder/sge.odb $folder/ir $supply
  file delete $folder/sge.odb
  set drop $folder/ir
  eco_step "pass $pass: analysed the drop again"
}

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
# Two overlapping boxes join only where their bounding box is no larger than
# the two apart, because the region DRC's time grows with the area: on c7 the
# clock nets of two hot spots 50 um apart joined into one box of 69 x 74 um,
# whose clips took longer than all the others together.
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}
set merged {}
foreach box $boxes {
  set joined 1
  while {$joined} {
    set joined 0
    set kept {}
    foreach other $merged {
      set union [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
        [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]]
      if {!$joined && [boxes_overlap $box $other] && [box_area $union] <= [box_area $box] + [box_area $other]} {
        set box $union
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

# Check the touched regions and repair what the check finds
# The region DRC compares each region with the routed layout before the ECO.
# The markers that it hands back are routed around in marker rounds, and the
# layout is streamed and checked again. make eco runs the same check once more
# on the stage's final DEF.
set drc_rounds 0
if {[llength $touched]} {
  for {set round 1} {1} {incr round} {
    stream_gds $out/sge_eco.def $out/sge_eco.gds $reports/eco_gds_$round.log
    set markers [region_drc $out/sge_eco.gds $out/eco_regions.json $::env(ECO_DRC) $reports/drc_region_$round.log]
    eco_step "region DRC round $round: [llength $markers] markers to repair"
    if {![llength $markers]} {
      break
    }
    if {$round > $::eco_drc_rounds} {
      utl::error FLW 126 "[llength $markers] region DRC markers are left after $::eco_drc_rounds rounds, see $reports/drc_region_$round.log"
    }
    file copy -force $::env(ECO_DRC)/new_markers.json $reports/drc_markers_$round.json
    repair_drc_markers_apart $out/sge_eco.odb $reports $reports/drc_markers_$round.json $round
    incr drc_rounds
  }
}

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
proc pass_json {record} {
  set pairs [list pass [dict get $record pass] drop [json::write string [dict get $record drop]]]
  foreach net {VDD VSS} {
    set rail [dict get $record $net]
    lappend pairs $net [json::write object worst_pct [dict get $rail worst_pct] worst_mv [dict get $rail worst_mv] \
      over [dict get $rail over] worst_at [json::write string [dict get $rail worst_at]]]
  }
  if {[dict exists $record regions]} {
    lappend pairs regions [json::write array {*}[lmap region [dict get $record regions] {
      lassign $region name net places worst
      json::write object name [json::write string $name] net [json::write string $net] places $places worst_mv $worst
    }]]
    lappend pairs rail_stacks [dict get $record rail_stacks] straps [json_dict [dict get $record straps]] \
      via_arrays [json_dict [dict get $record via_arrays]]
    lappend pairs clock_buffers_moved [json::write array {*}[lmap name [dict get $record clock_buffers_moved] {json::write string $name}]]
  }
  return [json::write object {*}$pairs]
}
set handle [open $out/eco_summary.json w]
puts $handle [json::write object \
  input [json::write string $::env(ECO_IR_IN)] \
  target_pct $target \
  threshold_pct $threshold \
  regions [json::write array {*}[lmap region $regions {
    lassign $region name net box
    json::write object name [json::write string $name] net [json::write string $net] \
      box [json::write array {*}[lmap value $box {format %.3f [um $value]}]]
  }]] \
  added [json::write object {*}[concat {*}[lmap {key value} $added {list $key [json_dict $value]}]]] \
  passes [json::write array {*}[lmap record $passes {pass_json $record}]] \
  clock_buffers_moved [llength [lsort -unique [lmap move $moves {lindex $move 0}]]] \
  moves [json::write array {*}[lmap move $moves {
    lassign $move name pass x y new_x new_y share new_share
    json::write object name [json::write string $name] pass $pass from [json::write array $x $y] \
      to [json::write array [format %.3f $new_x] [format %.3f $new_y]] share_before $share share_after $new_share
  }]] \
  region_drc_rounds $drc_rounds \
  cells_new $new_cells \
  cells_resized $resized \
  nets_rerouted $rerouted \
  slack_before_ps [json_dict $timing_before] \
  slack_after_ps [json_dict $timing_after] \
  seconds [expr {([clock milliseconds] - $::eco_start) / 1000}]]
close $handle
puts "wrote $out/eco_summary.json"
