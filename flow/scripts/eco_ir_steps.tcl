# Salzwedel-SGE IR-drop ECO steps

# Rounds of the region DRC and its marker repair
set ::eco_drc_rounds 3
# Highest share of the threshold at which a moved clock buffer may land
set ::eco_move_ceiling 0.9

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

# Draw straps and vias over one hot spot
# Upper straps of the net are extended across the region and its gaps filled,
# then vertical straps cross them and the net's lower straps. Returns the
# strap boxes by layer and the via arrays and cuts by cut layer.
proc draw_straps {net box grid} {
  dict with grid {}
  set strap_layer [[ord::get_db_tech] findLayer $strap]
  set upper_layer [[ord::get_db_tech] findLayer $upper]
  set shapes [layer_shapes [list $strap $upper] [bloat $box $pitch]]
  set strap_obstacles [lmap shape [dict get $shapes $strap] {lrange $shape 0 3}]
  set upper_shapes [lmap shape [dict get $shapes $upper] {lrange $shape 0 3}]
  set upper_others [lmap shape [dict get $shapes $upper] {
    if {[lindex $shape 4] eq [$net getName]} continue
    lrange $shape 0 3
  }]

  # Extend the net's upper straps, then fill the gaps
  set pieces [strap_extensions $upper $box [net_straps $net $upper] $upper_others]
  set upper_width [expr {[lindex [net_straps $net $upper] 0 3] - [lindex [net_straps $net $upper] 0 1]}]
  set gaps [gap_straps $upper $box $upper_width [concat $upper_shapes $pieces] [concat $upper_shapes $pieces]]

  # Place the vertical straps across the lower and upper straps
  set above [concat [net_straps $net $upper] $pieces $gaps]
  set verticals [vertical_straps $strap $box $strap_width $strap_step $strap_obstacles [net_straps $net $lower] $above]

  # Keep the gap straps that a vertical strap or a top strap joins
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
  set below_cut [[$strap_layer getLowerLayer] getName]
  set above_cut [[$strap_layer getUpperLayer] getName]
  set top_cut [[$upper_layer getUpperLayer] getName]
  set vias [dict create $below_cut {} $above_cut {} $top_cut {}]
  foreach vertical $verticals {
    dict lappend vias $below_cut {*}[crossings $vertical [net_straps $net $lower]]
    dict lappend vias $above_cut {*}[crossings $vertical $above]
  }
  foreach piece [concat $pieces $gaps] {
    dict lappend vias $above_cut {*}[crossings $piece $grid_verticals]
    dict lappend vias $top_cut {*}[crossings $piece $top_straps]
  }
  set placed [dict create]
  foreach {cut spacing enclosure} [list $below_cut 46 11 $above_cut 46 11 $top_cut 74 20] {
    dict set placed $cut [place_vias $swire $cut [dict get $vias $cut] $spacing $enclosure]
  }
  return [dict create $upper [concat $pieces $gaps] $strap $verticals extensions [llength $pieces] \
    gaps [llength $gaps] vias $placed]
}

# Move the clock leaf buffers out of the hot places of a drop map
# A leaf buffer that stands where the map is over the threshold moves to the
# coolest map cell within reach that no other moved buffer has taken. Its leaf
# net then grows by at most that reach. The cell must lie a tenth under the
# threshold, because the buffer brings its own current: in the first pass on
# c7, clock_delay_264 moved from 1.01 to 1.00 of the threshold beside two other
# hot buffers, and the next analysis put a new worst place of 15.35 mV there.
# Returns the moves.
proc move_clock_buffers {map reach_dbu} {
  lassign [dict get $map origin_um] map_x map_y
  set cell [dict get $map cell_um]
  set shares [dict get $map share]
  set rows [llength $shares]
  set columns [llength [lindex $shares 0]]
  set reach [expr {int(ceil([um $reach_dbu] / $cell))}]
  set taken [dict create]
  set moves {}
  foreach inst [[ord::get_db_block] getInsts] {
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
    if {!$leaf || $row < 0 || $row >= $rows || $column < 0 || $column >= $columns} {
      continue
    }
    set share [lindex $shares $row $column]
    if {$share <= 1.0} {
      continue
    }
    set best ""
    set best_share $share
    for {set other_row [expr {max(0, $row - $reach)}]} {$other_row <= min($rows - 1, $row + $reach)} {incr other_row} {
      for {set other_column [expr {max(0, $column - $reach)}]} {$other_column <= min($columns - 1, $column + $reach)} {incr other_column} {
        set other [lindex $shares $other_row $other_column]
        set distance [expr {hypot(($other_column - $column) * $cell, ($other_row - $row) * $cell)}]
        if {$other > 0 && $other < $best_share && $other <= $::eco_move_ceiling && $distance <= [um $reach_dbu] \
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
    lappend moves [list $inst $x $y $share $best_share]
  }
  return $moves
}

# Analyse the static drop of both rails on a written database
# Each rail runs in an OpenROAD session of its own, both at once, with the
# sign-off run's instance power, the memories' specified power, the platform's
# layer resistances and the bump map's feed points.
proc analyse_drop {odb folder supply} {
  file mkdir $folder
  set script [file join $::eco_scripts eco_ir_drop.tcl]
  set commands {}
  foreach net {VDD VSS} {
    lappend commands [format {DROP_NET=%s DROP_OUT=%s DROP_ODB=%s DROP_SUPPLY=%s DROP_POWER=%s DROP_LIMITS=%s DROP_BUMPS=%s %s -no_init -no_splash -threads 2 -log %s -exit %s > %s 2>&1} \
      $net $folder $odb $supply $::env(ECO_POWER) $::env(ECO_LIMITS) $::env(ECO_BUMPS) [auto_execok openroad] $folder/$net.log $script $folder/$net.out]
  }
  set status [catch {exec sh -c "[join [lmap command $commands {string cat "( $command ) & "}] {}] wait; \
    for net in VDD VSS; do grep -q '^Percentage drop' $folder/\$net.log || exit 1; done"} message]
  if {$status} {
    utl::error FLW 113 "the drop analysis of $odb failed, see $folder/VDD.log and $folder/VSS.log: $message"
  }
}

# Stream the DEF to GDS as the flow's gds target does
proc stream_gds {def gds log} {
  if {[catch {exec klayout -zz -rd design=sge -rd in_def=$def -rd out_gds=$gds \
      -rd technology_file=$::env(ECO_GDS_TECHNOLOGY) -rd lefs=$::env(ECO_GDS_LEFS) -rd cells=$::env(ECO_GDS_CELLS) \
      -rd allow_empty=fake.* -r [file join $::eco_scripts gds.py] > $log 2>@1} message]} {
    utl::error FLW 114 "streaming $def failed, see $log: $message"
  }
}

# Run the region DRC, and return the markers to repair
# Exit status 1 means markers to repair, and 2 a check that could not run.
proc region_drc {gds regions out log} {
  set command [list $::env(ECO_PYTHON) [file join $::eco_scripts ../../scripts/drc_region.py] --gds $gds --top sge \
    --regions $regions --reference $::env(ECO_REFERENCE_GDS) --out $out --margin $::env(ECO_DRC_MARGIN) \
    --jobs $::env(ECO_DRC_JOBS)]
  set status 0
  if {[catch {exec {*}$command > $log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
      utl::error FLW 115 "the region DRC could not run, see $log: $message"
    }
    set status 1
  }
  set markers [read_json $out/new_markers.json]
  if {$status && ![llength $markers]} {
    utl::error FLW 116 "the region DRC failed with no marker to repair, see $log"
  }
  if {!$status && [llength $markers]} {
    utl::error FLW 117 "the region DRC passed but lists markers to repair, see $log"
  }
  return $markers
}

# Route the ECO's nets at the region DRC's markers again
# A session of its own hands each marker to the marker rounds (eco_markers.tcl)
# in the router checker's form, with the ECO's own nets at the marker as its
# nets (eco_drc_markers.tcl). A round routes them again around an obstruction
# at the marker, and the router's checker then looks at those nets, whose
# markers go to further rounds.
proc repair_drc_markers_apart {odb reports markers round} {
  set ::env(ECO_MARKER_ODB) $odb
  set ::env(ECO_MARKER_REPORTS) $reports
  set ::env(ECO_DRC_MARKERS) $markers
  exec [auto_execok openroad] -no_init -no_splash -threads 1 -log $reports/eco_drc_markers_$round.log \
    -exit [file join $::eco_scripts eco_drc_markers.tcl] >@ stdout 2>@ stderr
  set left 1
  for {set step 1} {$left && $step <= $::eco_marker_rounds} {incr step} {
    exec [auto_execok openroad] -no_init -no_splash -threads [ord::thread_count] \
      -log $reports/eco_markers_drc${round}_$step.log -exit [file join $::eco_scripts eco_markers.tcl] >@ stdout 2>@ stderr
    set handle [open $reports/eco_route_check.rpt]
    set left [llength [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} [read $handle]]]
    close $handle
    eco_step "region DRC round $round, marker round $step: $left markers of the router's checker left"
  }
  if {$left} {
    utl::error FLW 125 "$left markers are left after $::eco_marker_rounds rounds, see $reports/eco_route_check.rpt"
  }
}
