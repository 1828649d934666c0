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

# Name a net's rail layer and the strap layer that its via stacks reach
# The rails are the highest follow-pin layer, and the stacks end on the lowest
# strap layer above it.
proc rail_layers {net} {
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      switch [$sbox getWireShapeType] {
        FOLLOWPIN { dict set rails [$layer getRoutingLevel] [$layer getName] }
        STRIPE { dict set straps [$layer getRoutingLevel] [$layer getName] }
      }
    }
  }
  set rail_level [tcl::mathfunc::max {*}[dict keys $rails]]
  foreach level [lsort -integer [dict keys $straps]] {
    if {$level > $rail_level} {
      return [list [dict get $rails $rail_level] [dict get $straps $level]]
    }
  }
  utl::error FLW 150 "[$net getName] has no straps above its rails"
}

# Feed the rails that reach no strap within a box
# A rail takes its current from a via stack at each crossing with the lowest
# straps. Where such a strap ends a few nm short of the stack's box, as at the
# edge of a memory's grid halo, the grid builder leaves that crossing without
# a stack, and the rail carries its row's current sideways to the next stack.
# In run r12-1 such a VDD rail under the protocol memory had none for 43 um
# and read 14.3 mV where the next VDD rail below read 4.3 mV, and four passes
# of upper straps took 0.1 mV off it. Each such crossing gets a copy of the
# nearest stack on the same strap, and the strap is drawn on to it, unless a
# box of the copy comes within a pitch of another net's shape. Returns the
# stacks added, the crossings left blocked and the y of each rail fed.
proc feed_rails {net box grid} {
  dict with grid {}
  set tech [ord::get_db_tech]
  set rail_level [[$tech findLayer $rail] getRoutingLevel]
  set feed_level [[$tech findLayer $feed] getRoutingLevel]
  set result [dict create stacks 0 blocked 0 rails {}]
  if {[[$tech findLayer $feed] getDirection] ne "VERTICAL"} {
    return $result
  }

  # Collect the net's rails, lowest straps and stack shapes around the box
  set reach_box [bloat $box $pitch]
  set rails {}
  set straps {}
  set parts {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![boxes_overlap $rect $reach_box]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        if {$bottom >= $rail_level && $top <= $feed_level} {
          lappend parts [list via $via {*}[$sbox getViaXY]]
        }
        continue
      }
      set layer [$sbox getTechLayer]
      set level [$layer getRoutingLevel]
      set type [$sbox getWireShapeType]
      if {[$layer getName] eq $rail && $type eq "FOLLOWPIN"} {
        lappend rails $rect
      } elseif {[$layer getName] eq $feed && $type eq "STRIPE"} {
        lappend straps $rect
      } elseif {$level > $rail_level && $level < $feed_level} {
        lappend parts [list shape $layer $type {*}$rect]
      }
    }
  }
  set centres [lsort -integer -unique [lmap rail_box $rails {expr {([lindex $rail_box 1] + [lindex $rail_box 3]) / 2}}]]
  set steps [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {expr {$high - $low}}]
  if {![llength $steps]} {
    return $result
  }
  set reach [expr {[tcl::mathfunc::min {*}$steps] / 2}]

  # Sort the crossings into fed and unfed
  lassign $box bx0 by0 bx1 by1
  set fed [dict create]
  set unfed {}
  foreach strap_box $straps {
    lassign $strap_box sx0 sy0 sx1 sy1
    set strap_parts {}
    foreach part $parts {
      if {[lindex $part 0] eq "via"} {
        lassign $part kind via x y
      } else {
        lassign $part kind layer type px0 py0 px1 py1
        set x [expr {($px0 + $px1) / 2}]
        set y [expr {($py0 + $py1) / 2}]
      }
      if {$x >= $sx0 && $x <= $sx1} {
        lappend strap_parts [list $y $part]
      }
    }
    foreach rail_box $rails {
      lassign $rail_box rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if {$sx0 < $rx0 || $sx1 > $rx1 || $y < $sy0 - $reach || $y > $sy1 + $reach} {
        continue
      }
      set stack {}
      foreach item $strap_parts {
        if {abs([lindex $item 0] - $y) <= $reach / 2} {
          lappend stack [lindex $item 1]
        }
      }
      if {[llength $stack]} {
        dict set fed $strap_box $y $stack
      } elseif {$y >= $by0 && $y <= $by1 && $sx0 >= $bx0 && $sx1 <= $bx1} {
        lappend unfed [list $strap_box $y]
      }
    }
  }
  if {![llength $unfed]} {
    return $result
  }

  # Copy the nearest stack of the same strap to each unfed crossing
  set layers {}
  for {set level $rail_level} {$level <= $feed_level} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }
  set others [layer_shapes $layers [bloat $box $pitch]]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach crossing $unfed {
    lassign $crossing strap_box y
    lassign $strap_box sx0 sy0 sx1 sy1
    if {![dict exists $fed $strap_box]} {
      dict incr result blocked
      continue
    }
    set nearest ""
    dict for {fed_y stack} [dict get $fed $strap_box] {
      if {$nearest eq "" || abs($fed_y - $y) < abs($nearest - $y)} {
        set nearest $fed_y
        set copy $stack
      }
    }
    set shift [expr {$y - $nearest}]

    # List the copy's metal boxes, and the strap's piece to the copy
    set boxes {}
    foreach part $copy {
      if {[lindex $part 0] eq "via"} {
        lassign $part kind via x part_y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$part_y + $shift + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$part_y + $shift + [$via_box yMax]}]]
          }
        }
      } else {
        lassign $part kind layer type px0 py0 px1 py1
        lappend boxes [list [$layer getName] $px0 [expr {$py0 + $shift}] $px1 [expr {$py1 + $shift}]]
      }
    }
    set low ""
    set high ""
    foreach item $boxes {
      if {[lindex $item 0] eq $feed} {
        set low [expr {$low eq "" ? [lindex $item 2] : min($low, [lindex $item 2])}]
        set high [expr {$high eq "" ? [lindex $item 4] : max($high, [lindex $item 4])}]
      }
    }
    set piece {}
    if {$low > $sy1} {
      set piece [list $sx0 $sy1 $sx1 $high]
    } elseif {$high < $sy0} {
      set piece [list $sx0 $low $sx1 $sy0]
    }
    if {[llength $piece]} {
      lappend boxes [list $feed {*}$piece]
    }

    # Keep a pitch from every other net's shape, except inside the rail
    set clear 1
    foreach item $boxes {
      lassign $item layer_name x0 y0 x1 y1
      if {$layer_name eq $rail} {
        continue
      }
      set margin [[$tech findLayer $layer_name] getPitch]
      foreach shape [dict get $others $layer_name] {
        if {[lindex $shape 4] ne [$net getName] && [boxes_overlap [lrange $shape 0 3] [bloat [list $x0 $y0 $x1 $y1] $margin]]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        break
      }
    }
    if {!$clear} {
      dict incr result blocked
      continue
    }

    # Draw the copy
    foreach part $copy {
      if {[lindex $part 0] eq "via"} {
        lassign $part kind via x part_y
        odb::dbSBox_create $swire $via $x [expr {$part_y + $shift}] STRIPE
      } else {
        lassign $part kind layer type px0 py0 px1 py1
        odb::dbSBox_create $swire $layer $px0 [expr {$py0 + $shift}] $px1 [expr {$py1 + $shift}] $type
      }
    }
    if {[llength $piece]} {
      odb::dbSBox_create $swire [$tech findLayer $feed] {*}$piece STRIPE
    }
    dict incr result stacks
    dict lappend result rails $y
  }
  return $result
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
