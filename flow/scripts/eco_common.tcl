# Salzwedel-SGE ECO helpers

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]
set ::eco_scripts [file normalize [file dirname [info script]]]

# Log a step with the time since the stage began
set ::eco_start [clock milliseconds]
proc eco_step {text} {
  puts [format "eco %7.1f s: %s" [expr {([clock milliseconds] - $::eco_start) / 1000.0}] $text]
}

# The ECO's own settings
# They stand here and not among the flow's settings, whose file is an input of
# every stage.
# Rounds that route the nets of the router checker's markers again
# In r12-2's timing ECO at 5139371 six rounds left 6, 7, 3, 4, 2 and 5 of the
# first pass's 14 markers, each in about 4 minutes, with the keepouts of
# every round in place for the next.
set ::eco_marker_rounds 12
# Read a JSON file
proc read_json {path} {
  package require json
  set handle [open $path]
  set text [read $handle]
  close $handle
  return [::json::json2dict $text]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc bloat {box distance} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
}

# List a placed via's boxes on some layers, as {layer xMin yMin xMax yMax}
proc via_rects {shape layers} {
  lassign [$shape getViaXY] x y
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {[string match *dbSBox $shape] ? [$shape getBlockVia] : [$shape getVia]}]
  }
  set rects {}
  foreach via_box [$via getBoxes] {
    set layer [[$via_box getTechLayer] getName]
    if {$layer in $layers} {
      lappend rects [list $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
    }
  }
  return $rects
}

# Place a box of a cell's master in the die, as {xMin yMin xMax yMax}
# The odb transform takes no Rect built in Tcl, so the orientation is applied
# here.
proc placed_box {inst box} {
  lassign [$inst getOrigin] origin_x origin_y
  set xs {}
  set ys {}
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      lassign [switch [$inst getOrient] {
        R0 {list $x $y}
        R90 {list [expr {-$y}] $x}
        R180 {list [expr {-$x}] [expr {-$y}]}
        R270 {list $y [expr {-$x}]}
        MY {list [expr {-$x}] $y}
        MX {list $x [expr {-$y}]}
        MXR90 {list $y $x}
        MYR90 {list [expr {-$y}] [expr {-$x}]}
      }] placed_x placed_y
      lappend xs [expr {$placed_x + $origin_x}]
      lappend ys [expr {$placed_y + $origin_y}]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Collect the shapes on some layers that overlap a box
# Returns a dict from layer name to a list of {xMin yMin xMax yMax net}, in
# database units. Signal wires, their vias, supply wires and vias, and the
# cells' pins and obstructions all count.
proc layer_shapes {layers box} {
  set block [ord::get_db_block]
  set shapes [dict create]
  foreach layer $layers {
    dict set shapes $layer {}
  }

  # Add the routed wires
  # One iterator serves every net, because deleting one corrupts the heap.
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            foreach rect [via_rects $sbox $layers] {
              if {[boxes_overlap [lrange $rect 1 4] $box]} {
                dict lappend shapes [lindex $rect 0] [concat [lrange $rect 1 4] $name]
              }
            }
          } elseif {[set layer [[$sbox getTechLayer] getName]] in $layers} {
            set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[boxes_overlap $rect $box]} {
              dict lappend shapes $layer [concat $rect $name]
            }
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          foreach rect [via_rects $shape $layers] {
            if {[boxes_overlap [lrange $rect 1 4] $box]} {
              dict lappend shapes [lindex $rect 0] [concat [lrange $rect 1 4] $name]
            }
          }
        } elseif {[set layer [[$shape getTechLayer] getName]] in $layers} {
          set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[boxes_overlap $rect $box]} {
            dict lappend shapes $layer [concat $rect $name]
          }
        }
      }
    }
  }

  # Add the blockages of the block, such as the notch
  foreach obstruction [$block getObstructions] {
    set bbox [$obstruction getBBox]
    set layer [[$bbox getTechLayer] getName]
    set rect [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$layer in $layers && [boxes_overlap $rect $box]} {
      dict lappend shapes $layer [concat $rect obstruction]
    }
  }

  # Add the pins and obstructions of the cells
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {![boxes_overlap [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $box]} {
      continue
    }
    set master [$inst getMaster]
    set owned {}
    foreach obstruction [$master getObstructions] {
      lappend owned [list $obstruction "[$inst getName]"]
    }
    foreach mterm [$master getMTerms] {
      set iterm [$inst findITerm [$mterm getName]]
      set net_name [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend owned [list $geometry $net_name]
        }
      }
    }
    foreach item $owned {
      lassign $item geometry name
      if {[$geometry getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$geometry getTechLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      set rect [placed_box $inst $geometry]
      if {[boxes_overlap $rect $box]} {
        dict lappend shapes $layer [concat $rect $name]
      }
    }
  }
  return $shapes
}

# Subtract blocked spans from an interval
proc free_spans {low high blocked} {
  set spans {}
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$to <= $start} {
      continue
    }
    if {$from >= $high} {
      break
    }
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# Find or make a via array that fills a crossing of two straps
# The cuts keep the enclosure on all four sides and stand at the larger of the
# technology LEF's and the deck's cut spacing.
proc crossing_via {cut_name width height spacing enclosure} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name "eco_[string tolower $cut_name]_${width}x${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set cut [$tech findLayer $cut_name]
  set size [$cut getWidth]
  if {$size == 0} {
    set size [[$tech findLayer [[$cut getLowerLayer] getName]] getWidth]
  }
  set spacing [expr {max($spacing, [$cut getSpacing])}]
  set pitch [expr {$size + $spacing}]
  set columns [expr {($width - 2 * $enclosure - $size) / $pitch + 1}]
  set rows [expr {($height - 2 * $enclosure - $size) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    return "NULL"
  }
  set enclosure_x [expr {($width - $size - ($columns - 1) * $pitch) / 2}]
  set enclosure_y [expr {($height - $size - ($rows - 1) * $pitch) / 2}]

  set params [odb::dbViaParams]
  $params setBottomLayer [$cut getLowerLayer]
  $params setCutLayer $cut
  $params setTopLayer [$cut getUpperLayer]
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXBottomEnclosure $enclosure_x
  $params setYBottomEnclosure $enclosure_y
  $params setXTopEnclosure $enclosure_x
  $params setYTopEnclosure $enclosure_y
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# List the straps of a net on a layer, as {xMin yMin xMax yMax}
proc net_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer && [$sbox getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $straps
}

# Keep the crossings of a strap with straps of the other direction
proc crossings {strap others} {
  lassign $strap x0 y0 x1 y1
  set found {}
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 <= $x0 && $ox1 >= $x1 && $oy0 >= $y0 && $oy1 <= $y1} {
      lappend found [list $x0 $oy0 $x1 $oy1]
    } elseif {$oy0 <= $y0 && $oy1 >= $y1 && $ox0 >= $x0 && $ox1 <= $x1} {
      lappend found [list $ox0 $y0 $ox1 $y1]
    }
  }
  return $found
}

# Place a via array of a cut layer on each crossing
# Returns the number of arrays and of cuts.
proc place_vias {swire cut_name crossings spacing enclosure} {
  set arrays 0
  set cuts 0
  foreach crossing $crossings {
    lassign $crossing x0 y0 x1 y1
    set via [crossing_via $cut_name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $spacing $enclosure]
    if {$via ne "NULL"} {
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      set params [$via getViaParams]
      incr arrays
      incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    }
  }
  return [list $arrays $cuts]
}

# Find vertical straps on free tracks within a box
# A strap takes the longest free span of its track that crosses at least one
# strap of its net on each of the layers below and above, and straps stand at
# least a pitch apart. Obstacles keep the layer's spacing for the strap's
# width. Returns the straps as {xMin yMin xMax yMax}.
proc vertical_straps {layer box width pitch obstacles below above} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign $box x0 y0 x1 y1
  set spacing [$tech_layer getSpacing $width [expr {$y1 - $y0}]]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  lassign [$grid getGridPatternX 0] origin count step
  set half [expr {$width / 2}]
  set straps {}
  set next_x [expr {$x0 + $half}]
  for {set track 0} {$track < $count} {incr track} {
    set x [expr {$origin + $track * $step}]
    if {$x < $next_x} {
      continue
    }
    if {$x + $half > $x1} {
      break
    }
    set blocked {}
    foreach shape $obstacles {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx0 < $x + $half + $spacing && $sx1 > $x - $half - $spacing} {
        lappend blocked [list [expr {$sy0 - $spacing}] [expr {$sy1 + $spacing}]]
      }
    }
    set best ""
    set best_length 0
    foreach span [free_spans $y0 $y1 $blocked] {
      lassign $span low high
      set strap [list [expr {$x - $half}] $low [expr {$x + $half}] $high]
      if {[llength [crossings $strap $below]] && [llength [crossings $strap $above]] && $high - $low > $best_length} {
        set best $strap
        set best_length [expr {$high - $low}]
      }
    }
    if {$best ne ""} {
      lappend straps $best
      lappend obstacles $best
      set next_x [expr {$x + $pitch}]
    }
  }
  return $straps
}

# Find extensions of horizontal straps across a box
# Each strap whose band lies within the box grows at both ends as far as the
# box and the free room on its layer allow. Obstacles are the shapes of other
# nets. Returns the new pieces, each abutting its strap.
proc strap_extensions {layer box straps obstacles} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign $box x0 y0 x1 y1
  set pieces {}
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy0 < $y0 || $sy1 > $y1 || ($sx0 <= $x0 && $sx1 >= $x1)} {
      continue
    }
    set spacing [$tech_layer getSpacing [expr {$sy1 - $sy0}] [expr {$x1 - $x0}]]
    set blocked {}
    foreach shape $obstacles {
      lassign $shape ox0 oy0 ox1 oy1
      if {$oy0 < $sy1 + $spacing && $oy1 > $sy0 - $spacing && ($ox1 <= $sx0 || $ox0 >= $sx1)} {
        lappend blocked [list [expr {$ox0 - $spacing}] [expr {$ox1 + $spacing}]]
      }
    }
    foreach span [free_spans [expr {min($x0, $sx0)}] [expr {max($x1, $sx1)}] $blocked] {
      lassign $span low high
      if {$low < $sx0 && $high >= $sx0} {
        lappend pieces [list $low $sy0 $sx0 $sy1]
      }
      if {$high > $sx1 && $low <= $sx1} {
        lappend pieces [list $sx1 $sy0 $high $sy1]
      }
    }
  }
  return $pieces
}

# Find horizontal straps for the gaps between the straps of a layer
# A new strap stands in the middle of each gap within the box that is wide
# enough for it and its spacing on both sides. Returns the new straps.
proc gap_straps {layer box width straps obstacles} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign $box x0 y0 x1 y1
  set spacing [$tech_layer getSpacing $width [expr {$x1 - $x0}]]
  set bands [lsort -integer -index 0 [lsort -unique [lmap strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx1 <= $x0 || $sx0 >= $x1} continue
    list $sy0 $sy1
  }]]]
  set added {}
  for {set i 0} {$i + 1 < [llength $bands]} {incr i} {
    set low [lindex $bands $i 1]
    set high [lindex $bands [expr {$i + 1}] 0]
    if {$high - $low < $width + 2 * $spacing} {
      continue
    }
    set centre [expr {($low + $high) / 2}]
    set band_low [expr {$centre - $width / 2}]
    set band_high [expr {$band_low + $width}]
    if {$band_low < $y0 || $band_high > $y1} {
      continue
    }
    set blocked {}
    foreach shape $obstacles {
      lassign $shape ox0 oy0 ox1 oy1
      if {$oy0 < $band_high + $spacing && $oy1 > $band_low - $spacing} {
        lappend blocked [list [expr {$ox0 - $spacing}] [expr {$ox1 + $spacing}]]
      }
    }
    foreach span [free_spans $x0 $x1 $blocked] {
      lassign $span from to
      lappend added [list $from $band_low $to $band_high]
    }
  }
  return $added
}

# Extract a written database in a session of its own and read the result
# into both corners. Extraction drops the router's patches from the database it
# runs on, so the stage's own database must not be extracted.
proc extract_apart {odb spef} {
  set script [file rootname $spef].tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  exec [auto_execok openroad] -no_init -no_splash -threads [ord::thread_count] \
    -log [file rootname $spef].log -exit $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  time_ports_on_parasitics
}

# Give cells of a database on disk new masters of the same footprint
# The marker rounds route nets in sessions of their own, so the database on
# disk can hold wires that this session's copy lacks; swaps made here are
# therefore written into that file by a session of its own. swaps is a list of
# cell and master.
proc apply_swaps_apart {odb swaps} {
  set script [file rootname $odb]_swaps.tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "set block \[ord::get_db_block\]"
  foreach {name master} $swaps {
    puts $handle "\[\$block findInst {$name}\] swapMaster \[\[ord::get_db\] findMaster $master\]"
  }
  puts $handle "write_db $odb"
  close $handle
  exec [auto_execok openroad] -no_init -no_splash -threads [ord::thread_count] \
    -log [file rootname $odb]_swaps.log -exit $script >@ stdout 2>@ stderr
}

# Record each cell's master and place
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# List the cells that are new, resized or moved since a snapshot
proc changed_cells {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalise some cells and hold every other cell where it is
proc legalise_only {insts} {
  set free [dict create]
  foreach inst $insts {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations > 0} {
    utl::error FLW 100 "$violations placement violations after the ECO's legalisation"
  }
}

# List the signal nets on some cells' pins
proc signal_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Step the detailed router through one routing and a few repair iterations
# The router's own schedule routes every net without wires again in its
# iterations 1, 2, 17, 25 and every eighth after, and over this die each of
# those costs as much as the first (13 minutes at 4 threads). A violation that
# no repair could clear thus kept it busy for most of an hour. The stage runs
# the first iteration and then repair iterations around the violations only.
# Workers of 21 GCells in place of the router's 7, with up to eight maze passes
# a net, left 2,705 in place of 5,650 violations after the first iteration and
# halved the memory. The arguments of drt::step_dr are the worker size and
# offset in GCells, the maze passes, the costs of a violation, a marker and a
# fixed shape, the marker decay, the rip-up mode (3 routes the nets without
# wires, 0 repairs around violations) and whether guides are followed.
proc step_router {reports} {
  set size 21
  set shape_cost 8
  set marker_cost 32
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -single_step_dr
  drt::step_dr $size 0 8 $shape_cost $marker_cost $shape_cost 0.95 3 1
  eco_step "first routing iteration, [drt::detailed_route_num_drvs] violations"
  foreach offset {-10 -5 -15} {
    if {![drt::detailed_route_num_drvs]} {
      break
    }
    drt::step_dr $size $offset 8 $shape_cost $marker_cost [expr {2 * $shape_cost}] 0.95 0 0
    eco_step "repair iteration at offset $offset, [drt::detailed_route_num_drvs] violations"
  }
  # Violations that survive these get more repair iterations at other offsets
  # and twice the marker cost. In the r12-1 ECO's trial a short between a split
  # scan-enable net and a rerouted neighbour survived the three iterations
  # above, and an iteration that ripped up every net of its workers (rip-up
  # mode 1) took 93 s and left both.
  foreach offset {-3 -7 -12 -18} {
    if {![drt::detailed_route_num_drvs]} {
      break
    }
    drt::step_dr $size $offset 8 $shape_cost [expr {2 * $marker_cost}] [expr {2 * $shape_cost}] 0.95 0 0
    eco_step "repair iteration at offset $offset, [drt::detailed_route_num_drvs] violations"
  }
  drt::step_end
}

# Route in detail, and try again when a pin lacks an access point
# On a routed block the router can stop with DRT-1231 on a net that the ECO
# did not touch. Its wires are destroyed too, and the router runs again.
proc route_in_detail {reports} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {step_router $reports} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    if {![llength $nets]} {
      error $message
    }
    puts "detailed route: attempt $attempt stopped on [join [lmap net $nets {$net getName}] {, }], routing them again"
    destroy_wires $nets
  }
  utl::error FLW 101 "detailed routing stopped on pins without access points four times"
}

# Start recording changes for the global router
# Each layer keeps the share for the detailed router that global routing kept.
proc start_incremental_route {} {
  dict for {layer adjustment} [dict get [settings] closure layer_adjustment] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Hold the routed nets as special wires while the changed nets are routed
# The detailed router otherwise works over every routed net of the die, and
# its first iteration on this block's 2,459 changed nets took 6 minutes for a
# tenth of the die at 4 threads. Held as special wires, the other nets are
# fixed obstacles and only the changed nets are routed. The router destroys the
# wires of special nets and stops on their guides (DRT-0218), so each held
# net's wire is detached and its guides set aside until the net is released.
proc hold_routed_nets {} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set guides [net_guides $net]
    $net clearGuides
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    lappend held [list $net $swire $guides $wire]
  }
  return $held
}

# Give the held nets back their wires and guides
# A guide keeps its flags, because a released net whose guides had lost the
# flag that ties them to its pins stopped the router with DRT-0218 once it
# was routed again.
proc release_held_nets {held} {
  foreach entry $held {
    lassign $entry net swire guides wire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    set_net_guides $net $guides
  }
}

# A net's guides, each with its flags
proc net_guides {net} {
  return [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }]
}

# Give a net guides from net_guides, in place of its own
proc set_net_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper on_pin
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $on_pin
  }
}

# Clear every cell's pin access, so that the router computes it afresh
# New and resized cells come without access points, and with the first route's
# access points kept on the other cells the router crashes while it writes
# them back (in dbITerm::setAccessPoint).
proc forget_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set patterns 0
  foreach inst [$block getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
    dict set masters [$inst getMaster] 1
    $inst setPinAccessIdx -1
  }
  foreach master [dict keys $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < $patterns} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# List the nets whose wires cross the cells on the lowest layers
# A new or resized cell can have its pins under another net's wire, which the
# router could not move while that net is held.
proc nets_over_cells {insts layers} {
  set bucket 5000
  set cells [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
      for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
        dict lappend cells $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set crossing 0
    $iterator begin $wire
    while {!$crossing && [$iterator getNextPath $path]} {
      while {!$crossing && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set rects [via_rects $shape $layers]
        } elseif {[[$shape getTechLayer] getName] in $layers} {
          set rects [list [list - [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        } else {
          continue
        }
        foreach rect $rects {
          set rect [lrange $rect 1 4]
          set key [expr {[lindex $rect 0] / $bucket}],[expr {[lindex $rect 1] / $bucket}]
          if {![dict exists $cells $key]} {
            continue
          }
          foreach cell [dict get $cells $key] {
            if {[boxes_overlap $rect $cell]} {
              set crossing 1
            }
          }
        }
      }
    }
    if {$crossing} {
      lappend found $net
    }
  }
  return $found
}

# Route the unrouted nets in detail while the others are held
# Nets that still break a rule after routing are routed once more with the
# nets around them released, up to three times. A held clock net with a
# non-default rule keeps its double spacing in the router's checks but not in
# its path costs, so a changed net can end beside it out of rule, and only the
# next round, with both nets released, clears that.
set ::eco_routed_nets [dict create]
set ::eco_markers {}
# A net that a pass routes again takes the guides that it had before the first
# pass
# Once the detailed router has routed a net, its guides no longer cover its
# pins: in the second routing pass of the r12-1 ECO's trial a net whose wires
# alone were destroyed stopped the router with DRT-0218 and a DRT-0215 on
# each of its pins, and so did it after the global router's incremental mode
# had been given the net again.
proc route_held {reports} {
  set block [ord::get_db_block]
  set first_guides [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set routing [unrouted_nets]
    foreach net $routing {
      dict set ::eco_routed_nets $net 1
      if {[dict exists $first_guides $net]} {
        set_net_guides $net [dict get $first_guides $net]
      } else {
        dict set first_guides $net [net_guides $net]
      }
    }
    forget_pin_access
    set held [hold_routed_nets]
    eco_step "routing pass $pass, [llength $routing] nets to route, [llength $held] routed nets held as special wires"
    set failed [catch {route_in_detail $reports} message]
    release_held_nets $held
    if {$failed} {
      error $message
    }
    set violations [drt::detailed_route_num_drvs]
    if {!$violations} {
      return
    }
    set handle [open $reports/eco_route_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    set nets {}
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    eco_step "routing pass $pass left $violations violations, routing [llength $nets] nets again"
    destroy_wires $nets
  }
}

# Check the routing around some nets with the router's checker
# While the other nets are held as special wires, the router misses some rules
# between them and the nets that it routes: in run c5 its ECO ended with no
# violation, and sign-off's routing check found ten corner-spacing markers on
# M2, M3 and M4, each between a rerouted net and a held one, with the deck's
# M2.S.6 and M3.S.6 markers at the same places. The checker runs in a separate
# session on the written database, because in the routing session it kept the
# router's view of the held nets and found none of them; a separate session
# found all ten. It runs on the box of each routed net's wires, 1 um larger,
# and keeps the markers between that net and another, since shapes cut by the
# box's edge can give false markers between other nets. Markers of one net
# alone are left out: on the first ECO's database the checker found five on
# one net's own M3 shapes where sign-off's check, which reads the wires back
# from DEF, found none, and 604 markers over the whole die against sign-off's
# nine. Above eco_check_box_nets nets the die is checked once instead, and the
# markers between a routed net and another are kept alike: on run r12-2 the
# boxes of 1,129 nets took about 7 s each (345 in 39 minutes), where the whole
# die took 230 s at 8 threads and its markers held every marker of those 345
# boxes. Returns the markers' text.
set ::eco_check_box_nets 30
proc check_routed_nets {nets report} {
  set margin [microns 1.0]
  set jobs {}
  set names [dict create]
  set index 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    dict set names "net:[$net getName]" 1
    lappend jobs [$net getName] [bloat [wire_box $wire] $margin] $report.part$index
    incr index
  }
  if {[llength $jobs] / 3 > $::eco_check_box_nets} {
    set jobs [list "" "" $report.part0]
  }
  set script [file rootname $report].tcl
  set odb [file rootname $report].odb
  write_db $odb
  set handle [open $script w]
  puts $handle "read_db $odb"
  foreach {name box part} $jobs {
    if {$box eq ""} {
      puts $handle [list drt::check_drc -output_file $part -marker_name eco_check]
    } else {
      puts $handle [list drt::check_drc -box $box -output_file $part -marker_name eco_check]
    }
  }
  close $handle
  exec [auto_execok openroad] -no_init -no_splash -threads [ord::thread_count] \
    -log [file rootname $report].log -exit $script >@ stdout 2>@ stderr
  file delete $odb
  set handle [open $report w]
  set seen [dict create]
  foreach {name box part} $jobs {
    set source [open $part]
    set text [read $source]
    close $source
    file delete $part
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} $text] {
      set sources [lsort -unique [regexp -all -inline {net:\S+} $marker]]
      if {[llength $sources] < 2} {
        continue
      }
      if {$name ne ""} {
        set ours [expr {"net:$name" in $sources}]
      } else {
        set ours 0
        foreach other $sources {
          if {[dict exists $names $other]} {
            set ours 1
          }
        }
      }
      if {$ours && ![dict exists $seen $marker]} {
        dict set seen $marker 1
        puts $handle $marker
      }
    }
  }
  close $handle
  return [dict keys $seen]
}

# Route the nets of the checker's markers again, a session for each round
# A marker pairs a routed net with one that was held. The ECO's own net of each
# pair is routed again with the rest held, around obstructions at the markers
# (eco_markers.tcl); routing both nets again, as the rounds first did, spread
# the markers to the held nets' neighbours: in run c5's timing ECO the ten
# markers' 15 nets left 5, and those 9 nets 4, and on the full-size probe of
# the IR-drop ECO six such rounds went from 8 markers to 91. Each round runs in
# a session of its own on the written database, because with the global router
# started a second time in the routing session its guides missed pins and the
# router stopped with DRT-0218. Routing with no net held is no way out either:
# the router's first iteration then found over 4,000 violations by 30% of the
# die, with the cells' access points cleared or kept alike, where the same nets
# routed with the rest held gave 17 in all; with only the 7,014 nets beside the
# probe's markers left unheld it found 3,658.
# The ECO's routed nets and the markers' boxes of every round are handed to
# the rounds in files beside the reports.
proc repair_markers_apart {odb reports} {
  set ::env(ECO_MARKER_ODB) $odb
  set ::env(ECO_MARKER_REPORTS) $reports
  set handle [open $reports/eco_routed_nets.txt w]
  foreach net [dict keys $::eco_routed_nets] {
    puts $handle [$net getName]
  }
  close $handle
  close [open $reports/eco_keepouts.txt w]
  for {set round 1} {[llength $::eco_markers] && $round <= $::eco_marker_rounds} {incr round} {
    eco_step "marker round $round: routing the nets of [llength $::eco_markers] markers again in a session of its own"
    exec [auto_execok openroad] -no_init -no_splash -threads [ord::thread_count] \
      -log $reports/eco_markers_$round.log -exit [file join $::eco_scripts eco_markers.tcl] >@ stdout 2>@ stderr
    set handle [open $reports/eco_route_check.rpt]
    set ::eco_markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*bbox[^\n]*} [read $handle]]
    close $handle
    eco_step "marker round $round: [llength $::eco_markers] markers left"
  }
  if {[llength $::eco_markers]} {
    utl::error FLW 103 "[llength $::eco_markers] markers are left after $::eco_marker_rounds rounds, see $reports/eco_route_check.rpt"
  }
}

# Give the box around a wire's shapes
proc wire_box {wire} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set box {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq {}} {
        set box $rect
      } else {
        lassign $box x0 y0 x1 y1
        lassign $rect a0 b0 a1 b1
        set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
  }
  return $box
}

# List the signal nets with two or more pins and no wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Route the nets of changed cells again, and check the router and antennas
# The nets of the changed cells are routed globally, and the nets over those
# cells keep their first guides.
proc reroute_cells {insts reports} {
  set nets [signal_nets $insts]
  destroy_wires $nets
  global_route -end_incremental
  set lowest [[ord::get_db_tech] findLayer [lindex [dict get [settings] routing signal_layers] 0]]
  set pin_layers [list [[$lowest getLowerLayer] getLowerLayer] [$lowest getLowerLayer] $lowest]
  set neighbours [nets_over_cells $insts [lmap layer $pin_layers {$layer getName}]]
  destroy_wires $neighbours
  puts "eco route: [llength $nets] nets of changed cells, [llength $neighbours] nets over them"
  route_held $reports
  set round 0
  while {[check_antennas] && $round < [dict get [settings] closure antenna_iterations]} {
    repair_antennas
    route_held $reports
    incr round
  }

  # Route globally and in detail any net that is left without wires
  set unrouted [unrouted_nets]
  if {[llength $unrouted] && [llength $unrouted] <= [llength $nets] + [llength $neighbours]} {
    puts "eco route: [llength $unrouted] nets without wires, such as [lmap net [lrange $unrouted 0 9] {$net getName}]"
    global_route
    route_held $reports
    set unrouted [unrouted_nets]
  }

  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  puts "eco route: $violations router violations, $antennas antenna violations, [llength $unrouted] nets without wires"
  if {$violations || $antennas || [llength $unrouted]} {
    write_db $reports/eco_route_failed.odb
    utl::error FLW 102 "the ECO's routing is not clean, see $reports/eco_route_failed.odb"
  }

  # Check the routed nets against their neighbours
  # The markers are repaired on the written database (repair_markers_apart).
  set routed [lmap net [dict keys $::eco_routed_nets] {expr {[$net getWire] eq "NULL" ? [continue] : $net}}]
  set ::eco_markers [check_routed_nets $routed $reports/eco_route_check.rpt]
  eco_step "the router's checker found [llength $::eco_markers] markers between [llength $routed] routed nets and their neighbours, see $reports/eco_route_check.rpt"
  return [expr {[llength $nets] + [llength $neighbours]}]
}

# Give the worst slack of a corner from its worst paths
# After replace_cell, the timer's running worst slack read -1204.2 ps on c5
# where no path of any group failed, so the paths are searched instead.
proc worst_slack {corner side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e30 : $worst}]
}

# Report setup at the slow corner and hold at both corners, from the paths
proc report_corners {title} {
  foreach {corner side check} {slow max setup slow min hold fast min hold} {
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path_end slack]}]
    }
    puts [format "%s: %s at %s corner, worst slack %.1f ps, total negative slack %.1f ps" \
      $title $check $corner [worst_slack $corner $side] $total]
  }
}

# List what fails: setup and hold at either corner, slew and capacitance, the
# clock pins' slew and the port registers' skew
# Fanout is left out, because neither Liberty nor the SDC limits it, and
# sta::max_fanout_violation_count crashes when no limit is set.
proc timing_failures {} {
  set failures {}
  foreach {corner side check} {slow max setup fast max setup slow min hold fast min hold} {
    set slack [worst_slack $corner $side]
    if {$slack < 0} {
      lappend failures [format "%s at the %s corner %.1f ps" $check $corner $slack]
    }
  }
  foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    if {$count} {
      lappend failures "$count pins over the $limit limit"
    }
  }
  set count [clock_pin_slew_failures]
  if {$count} {
    lappend failures "$count register clock pins over $::eco_clock_pin_slew_slow ps"
  }
  set count [port_skew_failures]
  if {$count} {
    lappend failures "$count port registers beyond the port skew window"
  }
  return $failures
}

# List the endpoints that miss hold at any corner
proc hold_failures {} {
  set pins [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                    -group_path_count 10000 -endpoint_path_count 1] {
      dict set pins [$path pin] 1
    }
  }
  return [dict keys $pins]
}

# Run a repair command, and resume it when it cannot rebuffer a net
# On a routed database the global router's trees come from the detailed wires,
# and some of them miss pins. Rebuffering such a net stops repair_timing and
# repair_design with RSZ-0074, so the net is set dont_touch and the repair
# runs on.
proc repair_resuming {command args} {
  set held {}
  for {set attempt 1} {$attempt <= 50} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {$command {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {RSZ-0074\].* and net '([^']+)'} $log -> name]} {
      error $message
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net in $held} {
      error $message
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  if {$failed} {
    puts "repair: $command stopped with RSZ-0074 on each of [llength $held] nets in turn, and did not finish"
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  if {[llength $held]} {
    puts "repair: [llength $held] nets held from rebuffering after RSZ-0074"
  }
}

# Swap threshold voltages on the worst paths until setup and hold are met
# A swap keeps the cell's footprint and pins, since the kit's three flavours of
# a cell differ only in their implant layers, so the routed wires stay as they
# are. Registers and clock gates keep theirs. Hold misses take a slower flavour on the data cells nearest the
# endpoint while their setup slack exceeds swap_reserve, and setup misses a
# faster one while their hold slack does. The clock tree is left alone: on c5
# the swaps otherwise went to two buffers of the tree's trunk. Setup is
# repaired to a margin of 10 ps, because sign-off takes the ports' reference
# from the mean over SS, TT and FF and the flow over SS and FF alone, which
# moved it by 2.7 ps in run c5. Returns the swapped cells.
set ::swap_reserve 25.0
set ::swap_margins {max 10.0 min 2.0}

# Hold margin of the timing ECO's repair, in ps
# The stages before routing repair hold to the closure's margin of 10 ps. On
# the routed database that margin took 63 hold buffers for one endpoint at
# -2.3 ps in run r12-2, and their 253 rerouted nets left 114 markers of the
# router's checker, which the marker rounds did not clear. Sign-off read
# r12-1's fast-corner hold as the flow did (+1.1 ps), and the swaps' margin is
# 2 ps too.
set ::eco_hold_margin 2.0
proc repair_by_vt_swap {} {
  set swapped [dict create]
  for {set count 0} {$count < 400} {incr count} {
    set swap [vt_swap_once]
    if {$swap eq ""} {
      break
    }
    dict set swapped {*}$swap
  }
  puts "vt swap: [dict size $swapped] cells swapped"
  return [dict keys $swapped]
}

# Swap one cell on the worst failing paths, and return it and its new master
# The paths are found again after every swap, because a swap rebuilds the
# timing graph under them, and a path found before it crashed the timer.
proc vt_swap_once {} {
  set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  foreach {side flavours opposite} [list min $slower slack_max max $faster slack_min] {
    foreach corner {slow fast} {
      set candidates {}
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner \
                          -slack_max [dict get $::swap_margins $side] -group_path_count 20 -endpoint_path_count 1] {
        # Walk back from the endpoint over the data cells' output pins
        foreach pin [lreverse [[$path_end path] pins]] {
          if {[get_property $pin direction] ne "output"} {
            continue
          }
          set net [[sta::sta_to_db_pin $pin] getNet]
          if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
          }
          lappend candidates $pin
        }
      }
      foreach pin $candidates {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set swap ""
        foreach {from to} $flavours {
          if {[string match *$from $master]} {
            set swap [string range $master 0 end-[string length $from]]$to
            break
          }
        }
        if {$swap eq "" || [sta::find_liberty_cell $swap] eq "NULL" || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} $master]} {
          continue
        }
        set other [get_property $pin $opposite]
        if {$other eq "" || $other < $::swap_reserve} {
          continue
        }
        if {[replace_cell [get_full_name $cell] $swap]} {
          return [list [get_full_name $cell] $swap]
        }
      }
    }
  }
  return ""
}

# Pull the register clock arrivals at SS within the project's own clock limits
# The tree's cells take a faster or slower threshold voltage, which keeps every
# wire. The latest register's path is walked from its leaf towards the root,
# and the first cell whose swap moves that register towards the window without
# pushing its other registers out of the window's far side keeps the new
# flavour; the earliest register's likewise. The window ends margin below the
# insertion limit and spans the spread limit less twice the margin. Returns
# the swapped cells.
proc balance_clock_by_vt_swap {insertion spread margin} {
  set block [ord::get_db_block]
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

  # Map each register clock pin to the tree cells above it, leaf first
  set registers {}
  set above [dict create]
  set below [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend registers $pin
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $chain] < 40} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      lappend chain $inst
      dict lappend below $inst $pin
      set input ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
          set input $other
        }
      }
      set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    }
    dict set above $pin $chain
  }

  set swapped [dict create]
  set tried [dict create]
  set early_held 0
  for {set step 0} {$step < 1000} {incr step} {
    # Find the window and the registers outside it
    set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
    set sorted [lsort -real $arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set top [expr {min($insertion - $margin, $high)}]
    set bottom [expr {$top - ($spread - 2 * $margin)}]
    if {$high <= $insertion - $margin && $high - $low <= $spread - 2 * $margin} {
      break
    }

    # Try the latest register if it is out, else the earliest, and the latest
    # again once no swap moves the earliest
    set index [lsearch -real -exact $arrivals $high]
    set flavours $faster
    if {$high <= $top && !$early_held} {
      set index [lsearch -real -exact $arrivals $low]
      set flavours $slower
    }
    set pin [lindex $registers $index]
    set done 0
    foreach inst [dict get $above $pin] {
      set master [[$inst getMaster] getName]
      if {[dict exists $tried $inst,$flavours]} {
        continue
      }
      dict set tried $inst,$flavours 1
      set swap ""
      foreach {from to} $flavours {
        if {[string match *$from $master]} {
          set swap [string range $master 0 end-[string length $from]]$to
          break
        }
      }
      if {$swap eq "" || [sta::find_liberty_cell $swap] eq "NULL"} {
        continue
      }
      replace_cell [$inst getName] $swap
      set moved [lmap other [dict get $below $inst] {get_property $other arrival_max_rise}]
      set gain [expr {[get_property $pin arrival_max_rise] - [lindex $arrivals $index]}]
      if {$flavours eq $faster} {
        set bad [expr {$gain > -0.2 || [tcl::mathfunc::min {*}$moved] < $bottom - 0.5}]
      } else {
        set bad [expr {$gain < 0.2 || [tcl::mathfunc::max {*}$moved] > $top + 0.5}]
        # A slower cell must leave its registers' clock pins within the slew
        # limit. In run c7 the leaf buffer of the reorder unit's verdict
        # registers took a slower flavour here, its pins then went over the
        # limit, and the larger buffer that mended them needed its net routed
        # again, which made the leaf 24 ps later at FF and missed hold.
        if {!$bad} {
          set slews [lmap other [dict get $below $inst] {get_property $other slew_max}]
          set bad [expr {[tcl::mathfunc::max {*}$slews] > $::eco_clock_pin_slew_slow}]
        }
      }
      if {$bad} {
        replace_cell [$inst getName] $master
        continue
      }
      dict set swapped [$inst getName] $swap
      set done 1
      break
    }
    if {!$done} {
      puts [format "clock balance: no swap brings %s (%.1f ps) nearer the window %.1f to %.1f ps" \
        [get_full_name $pin] [lindex $arrivals $index] $bottom $top]
      # In run c7 the earliest registers sat on leaves whose buffers could not
      # take a slower flavour within the clock-pin slew limit.
      if {$flavours eq $slower} {
        set early_held 1
        continue
      }
      break
    }
  }
  set arrivals [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
  puts [format "clock balance: %d tree cells swapped, registers at %.1f to %.1f ps, spread %.1f ps" \
    [dict size $swapped] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  return [dict keys $swapped]
}

# The timing ECO's own clock-pin slew limit at SS
# Sign-off holds register clock pins to 60 ps at TT. On run c7's extracted
# routing the worst pin read 62.9 ps at SS and 58.0 ps at TT (a ratio of
# 1.085), so the flow's 66 ps at SS, taken from the global router's estimate,
# left 2 ps. 60 ps at SS leaves about 5 ps at TT.
set ::eco_clock_pin_slew_slow 60.0

# Count the register clock pins over the ECO's clock-pin slew limit at SS
proc clock_pin_slew_failures {} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $::eco_clock_pin_slew_slow} {
      incr count
    }
  }
  return $count
}

# Bring register clock pins within the slew limit by a faster flavour of
# their net's driver
# A swap keeps the footprint and the pins, so no wire is routed again, where a
# larger buffer of repair_clock_pin_slew needs its net routed again. Returns
# the swapped cells.
proc repair_clock_pin_slew_by_vt_swap {} {
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set swapped [dict create]
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] <= $::eco_clock_pin_slew_slow} {
      continue
    }
    foreach iterm [[$db_pin getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      while {[get_property $pin slew_max] > $::eco_clock_pin_slew_slow} {
        set master [[$inst getMaster] getName]
        set swap ""
        foreach {from to} $faster {
          if {[string match *$from $master]} {
            set swap [string range $master 0 end-[string length $from]]$to
            break
          }
        }
        if {$swap eq "" || [regexp {^ICG} $master] || [sta::find_liberty_cell $swap] eq "NULL"} {
          break
        }
        replace_cell [$inst getName] $swap
        dict set swapped [$inst getName] $swap
        puts [format "clock slew: %s %s -> %s, %s at %.1f ps" [$inst getName] $master $swap \
          [get_full_name $pin] [get_property $pin slew_max]]
      }
    }
  }
  puts "clock slew: [dict size $swapped] clock cells swapped to a faster flavour"
  return [dict keys $swapped]
}

# Bring pins over the max slew limit within it, less a margin, by a faster
# flavour of their net's driver, which needs no routing
# The pins come from report_check_types, whose lines the timer prints as
# name, limit, slew and slack. In run c7 a clock gate's scan-enable pin on the
# functional mode's constant net stood 0.8 ps over the limit. Returns the
# swapped cells.
proc repair_slew_by_vt_swap {margin} {
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set swapped [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins [dict create]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name limit slew]} {
        dict set pins $name $limit
      }
    }
    if {![dict size $pins]} {
      break
    }
    set changed 0
    dict for {name limit} $pins {
      set db_pin [sta::sta_to_db_pin [get_pins $name]]
      foreach iterm [[$db_pin getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        while {[get_property [get_pins $name] slew_max] > $limit - $margin} {
          set master [[$inst getMaster] getName]
          set swap ""
          foreach {from to} $faster {
            if {[string match *$from $master]} {
              set swap [string range $master 0 end-[string length $from]]$to
              break
            }
          }
          if {$swap eq "" || [regexp {^(ICG|DFF|SDF)} $master] || [sta::find_liberty_cell $swap] eq "NULL"} {
            break
          }
          replace_cell [$inst getName] $swap
          dict set swapped [$inst getName] $swap
          set changed 1
          puts [format "slew: %s %s -> %s, %s at %.1f ps against %.1f ps" [$inst getName] $master $swap \
            $name [get_property [get_pins $name] slew_max] $limit]
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "slew: [dict size $swapped] drivers swapped to a faster flavour"
  return [dict keys $swapped]
}

# Repair setup, hold, slew and capacitance where they fail
# repair_timing and repair_design change only violating paths and nets. Hold
# repair can leave a few endpoints behind (RSZ-0064), and each gets a delay cell
# in front of its pin while its setup slack allows. Buffers are not removed, so
# that no cell of the frozen design disappears.
proc repair_violations {} {
  set closure [dict get [settings] closure]
  # Sign-off takes the ports' reference from the mean over SS, TT and FF, and
  # the flow over SS and FF alone, which moved it by 2.7 ps in run c5.
  set setup_margin 10.0
  set delay_cells [get_lib_cells [dict get $closure hold_cells]]
  if {[worst_slack slow max] < 0 || [worst_slack fast max] < 0} {
    repair_resuming repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  }
  if {[worst_slack fast min] < 0 || [worst_slack slow min] < 0} {
    unset_dont_use $delay_cells
    repair_resuming repair_timing -hold -hold_margin $::eco_hold_margin -skip_buffer_removal
    set_dont_use $delay_cells
  }

  # Slew and capacitance are not repaired here
  # On extracted parasitics, or on the placement estimate, repair_design filled
  # the memory of a small routed test design without repairing a net. On the
  # global router's estimate it found nothing to repair on run r12-1, and on
  # r12-2 it stopped with RSZ-0074 on 50 nets in turn, and left the timer on
  # that estimate, where 364 endpoints then read as hold misses. The slew
  # limit is met by split_slow_nets ahead of this step.

  # Mend the leftovers with delay cells, on the same parasitics as the repair
  # The smallest delay cell adds about 25 ps at SS, so an endpoint needs twice
  # that of setup slack to take one.
  set delay_cell [lindex [lsort [lmap cell $delay_cells {get_name $cell}]] 0]
  set setup_reserve 50.0
  set inserted 0
  unset_dont_use $delay_cells
  for {set round 1} {$round <= 3} {incr round} {
    set before $inserted
    foreach pin [hold_failures] {
      set name [get_full_name $pin]
      if {[get_property $pin slack_max] < $setup_reserve} {
        puts "hold leftover $name: setup slack [get_property $pin slack_max] ps is too small for a delay cell"
        continue
      }
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
      incr inserted
    }
    if {$inserted == $before} {
      break
    }
  }
  set_dont_use $delay_cells
  puts "repair: $inserted delay cells on hold leftovers"
}

# Port register skew allowed by sign-off, as a fraction of the core clock's
# period, and the timing ECO's margin below it at SS, in ps
# Sign-off holds the registers on port paths within 5% of the period of their
# mean arrival at every corner. In run r12-1 the flow's slow corner read the
# latest of them 55.1 ps after its mean where sign-off read 48.8 ps, so the
# flow's figures stand about an eighth above sign-off's, and 8 ps of margin
# below 47.05 ps keeps a few ps at sign-off.
set ::eco_port_skew_fraction 0.05
set ::eco_port_skew_margin 8.0

# List the clock pins of the core clock's registers on port paths
# A register counts if a path from an input port, the clocks aside, ends at it,
# or a path to an output port starts at it. Memories and clock gates are left
# out, since they keep their flavour.
proc port_register_clock_pins {} {
  set cells [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The port registers' mean arrival and the one farthest from it, as a list of
# mean, pin and distance in ps
proc port_skew_worst {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  set worst ""
  set distance -1
  foreach pin $pins arrival $arrivals {
    if {abs($arrival - $mean) > $distance} {
      set distance [expr {abs($arrival - $mean)}]
      set worst $pin
    }
  }
  return [list $mean $worst $distance]
}

# Count the port registers beyond the ECO's port skew window
proc port_skew_failures {} {
  set pins [port_register_clock_pins]
  set window [expr {$::eco_port_skew_fraction * [get_property [get_clocks clk] period] - $::eco_port_skew_margin}]
  lassign [port_skew_worst $pins] mean
  set count 0
  foreach pin $pins {
    if {abs([get_property $pin arrival_max_rise] - $mean) > $window} {
      incr count
    }
  }
  return $count
}

# Pull the port registers' clock arrivals within the port skew window by
# threshold-voltage swaps in the clock tree, which keep every wire
# In run r12-1 three request registers behind a clock gate clone and a chain
# of three delay buffers arrived 48.8 ps after the port registers' mean in
# sign-off, against 47.05 ps. The register farthest from the mean is walked
# from its leaf towards the root, clock gates aside, and the first cell whose
# swap moves it towards the mean keeps its new flavour, unless a register below
# that cell leaves the whole tree's span or a port register below it leaves the
# window on the other side, or, for a slower flavour, a clock pin below it goes
# over the ECO's clock-pin slew limit. A register that no swap moves is left as
# it is. Returns the swapped cells.
proc balance_port_registers_by_vt_swap {} {
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  set window [expr {$::eco_port_skew_fraction * [get_property [get_clocks clk] period] - $::eco_port_skew_margin}]
  set pins [port_register_clock_pins]
  set is_port [dict create]
  foreach pin $pins {
    dict set is_port [get_full_name $pin] 1
  }
  set registers [all_registers -clock clk -clock_pins]

  # The tree cells above each register, leaf first, and the registers below
  # each tree cell
  set below [dict create]
  set above [dict create]
  foreach pin $registers {
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [llength $chain] < 40} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      lappend chain $inst
      dict lappend below $inst $pin
      set input ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
          set input $other
        }
      }
      set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    }
    dict set above [get_full_name $pin] $chain
  }

  set swapped [dict create]
  set tried [dict create]
  set held [dict create]
  for {set step 0} {$step < 200} {incr step} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    set worst ""
    set distance $window
    foreach pin $pins arrival $arrivals {
      if {abs($arrival - $mean) > $distance && ![dict exists $held [get_full_name $pin]]} {
        set distance [expr {abs($arrival - $mean)}]
        set worst $pin
      }
    }
    if {$worst eq ""} {
      break
    }
    set arrival [get_property $worst arrival_max_rise]
    set late [expr {$arrival > $mean}]
    set flavours [expr {$late ? $faster : $slower}]
    set all [lmap pin $registers {get_property $pin arrival_max_rise}]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set done 0
    foreach inst [dict get $above [get_full_name $worst]] {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [dict exists $tried $inst,$late]} {
        continue
      }
      dict set tried $inst,$late 1
      set swap ""
      foreach {from to} $flavours {
        if {[string match *$from $master]} {
          set swap [string range $master 0 end-[string length $from]]$to
          break
        }
      }
      if {$swap eq "" || [sta::find_liberty_cell $swap] eq "NULL"} {
        continue
      }
      replace_cell [$inst getName] $swap
      set gain [expr {[get_property $worst arrival_max_rise] - $arrival}]
      set bad [expr {$late ? $gain > -0.2 : $gain < 0.2}]
      foreach other [dict get $below $inst] {
        if {$bad} {
          break
        }
        set moved [get_property $other arrival_max_rise]
        if {$moved < $low - 0.5 || $moved > $high + 0.5} {
          set bad 1
        } elseif {[dict exists $is_port [get_full_name $other]] && ($late ? $moved < $mean - $window : $moved > $mean + $window)} {
          set bad 1
        } elseif {!$late && [get_property $other slew_max] > $::eco_clock_pin_slew_slow} {
          set bad 1
        }
      }
      if {$bad} {
        replace_cell [$inst getName] $master
        continue
      }
      dict set swapped [$inst getName] $swap
      set done 1
      break
    }
    if {!$done} {
      puts [format "port skew: no swap brings %s (%.1f ps, mean %.1f ps) within %.1f ps of the mean" \
        [get_full_name $worst] $arrival $mean $window]
      dict set held [get_full_name $worst] 1
    }
  }
  lassign [port_skew_worst $pins] mean worst distance
  puts [format "port skew: %d tree cells swapped, %d port registers, mean %.1f ps, farthest %s at %.1f ps from it" \
    [dict size $swapped] [llength $pins] $mean [get_full_name $worst] $distance]
  return [dict keys $swapped]
}

# Move the drivers of clock nets whose register clock pins the largest buffer
# in its fastest flavour leaves over the ECO's clock-pin slew limit to the
# middle of their sinks
# In run r12-1 the leaf buffer of the reorder unit's verdict registers and
# some of its clock gate clones stood 50 um from them, with the tree's delay
# buffers, and the farthest clock pin read 80 ps at TT in sign-off against
# 60 ps. The driver moves to the centroid of its net's other pins, and the dummy
# loads that the tree builder put on the net (clkload cells, which add only
# capacitance) move with it. The wire then runs ahead of the driver, where it
# loads one input pin. Returns the moved cells.
proc relocate_clock_drivers {} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] <= $::eco_clock_pin_slew_slow} {
      continue
    }
    foreach iterm [[$db_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set drivers [$iterm getInst] [$db_pin getNet]
      }
    }
  }
  set moved {}
  dict for {inst net} $drivers {
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst} {
        continue
      }
      if {[string match clkload* [$other getName]]} {
        lappend dummies $other
      } else {
        lappend sinks $iterm
      }
    }
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set box [$inst getBBox]
    set from [$inst getLocation]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    lappend moved $inst
    foreach dummy $dummies {
      $dummy setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      lappend moved $dummy
    }
    puts [format "clock slew: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, the middle of its %d sinks, with %d dummy loads" \
      [$inst getName] [um [lindex $from 0]] [um [lindex $from 1]] [um $x] [um $y] [llength $sinks] [llength $dummies]]
  }
  return $moved
}

# Loads of a split net's groups, the buffer that drives each group but the
# first, in its driver's flavour, and the count of such buffers so far
# In the r12-1 ECO's trial the driver's own BUFx16f, placed among the
# reorder unit's registers, left a short at its input that the router's
# repair iterations did not clear. With BUFx4f it routed clean. A group of 24
# scan-enable pins (0.3 to 1.1 fF each) within about 20 um is a light load for
# it.
set ::eco_split_loads 24
set ::eco_split_buffer BUFx4f
set ::eco_split_flavour _ASAP7_75t_SL
set ::eco_split_count 0

# Split the nets that still break the slew limit after the swaps
# In run r12-1 the scan enable reached 69 pins of the reorder unit's clock gate
# clones and registers, over 50 by 29 um, from a BUFx16f in its fastest
# flavour. Its far pins read 344 ps at FF in sign-off against 320 ps, and
# repair_design, on the global router's estimate, found nothing to repair. The
# loads of a net with a pin over the limit are sorted along the longer side of
# their box and cut into groups of at most eco_split_loads. The group nearest
# the driver stays on it, and each other group gets an eco_split_buffer at its
# centroid. Returns the new buffers.
proc split_slow_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      set db_pin [sta::sta_to_db_pin [get_pins $name]]
      dict set nets [$db_pin getNet] 1
    }
  }
  set block [ord::get_db_block]
  set added {}
  foreach net [dict keys $nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      puts "slew: [$net getName] has no driver, left as it is"
      continue
    }
    # A weak driver that is no buffer, such as a hold delay cell, gets a buffer
    # beside it for all its loads
    # In run r12-2 the hold cell on the request_valid input, an HB4xp67, drove
    # an AND3 58 um away, and the AND3's input read 359 ps of slew at SS.
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set master $::eco_split_buffer$::eco_split_flavour
      lassign [$driver getAvgXY] ok dx dy
      set name eco_split_$::eco_split_count
      insert_buffer -buffer_cell $master \
        -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location [list [um $dx] [um $dy]] -buffer_name $name -net_name eco_split_net_$::eco_split_count
      incr ::eco_split_count
      lappend added [$block findInst $name]
      puts [format "slew: %s buffered, %d loads behind %s beside driver %s" [$net getName] [llength $loads] \
        $master [[$driver getInst] getName]]
      continue
    }
    set groups [expr {([llength $loads] + $::eco_split_loads - 1) / $::eco_split_loads}]
    if {$groups < 2} {
      set groups 2
    }
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok px py
      lappend points [list $iterm $px $py]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    lassign [$driver getAvgXY] ok dx dy
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    set clusters {}
    set nearest -1
    set nearest_distance ""
    for {set i 0} {$i < [llength $points]} {incr i $size} {
      set cluster [lrange $points $i [expr {$i + $size - 1}]]
      set cx [expr {[::tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
      set cy [expr {[::tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest [llength $clusters]
        set nearest_distance $distance
      }
      lappend clusters [list $cx $cy $cluster]
    }
    regsub {^BUF[^_]*} [[[$driver getInst] getMaster] getName] $::eco_split_buffer master
    if {[sta::find_liberty_cell $master] eq "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
    }
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      lassign [lindex $clusters $index] cx cy cluster
      set pins [lmap point $cluster {
        set iterm [lindex $point 0]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      set name eco_split_$::eco_split_count
      insert_buffer -buffer_cell $master -load_pins $pins -location [list [um $cx] [um $cy]] \
        -buffer_name $name -net_name eco_split_net_$::eco_split_count
      incr ::eco_split_count
      lappend added [$block findInst $name]
    }
    puts [format "slew: %s split, %d loads in %d groups, driver %s" [$net getName] [llength $loads] [llength $clusters] \
      [[$driver getInst] getName]]
  }
  return $added
}
