# Salzwedel-SGE floorplan

source [file join [file dirname [info script]] common.tcl]

load_stage $::env(SGE_SYNTH_ODB)
set block [ord::get_db_block]
set config [settings]
set outline [dict get $config outline]

report_cell_mix "synthesis"

# Measure the netlist with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die for the target utilization over the L-shaped core
set utilization [dict get $outline utilization]
set growth [dict get $outline growth]
set margin [dict get $outline core_margin_um]
set aspect [dict get $outline aspect]
set notch_width [dict get $outline notch_width]
set notch_height [dict get $outline notch_height]
set step [dict get $outline width_step_um]
set needed [expr {($cell_area * $growth + $macro_area) / $utilization}]
set die_width $step
while 1 {
  set die_height [expr {$die_width / $aspect}]
  set core_l [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
    - $notch_width * $die_width * $notch_height * $die_height}]
  if {$core_l >= $needed} {
    break
  }
  set die_width [expr {$die_width + $step}]
}

# Snap the height to whole rows and the inner corner onto the row and site grid
# The notch is rounded up, so it never falls short of its share of the die.
set row_height 0.27
set site_width 0.054
set die_height [expr {round($die_height / $row_height) * $row_height}]
set notch_x [expr {floor((1 - $notch_width) * $die_width / $site_width) * $site_width}]
set notch_y [expr {floor((1 - $notch_height) * $die_height / $row_height) * $row_height}]
puts [format "standard cells %.1f um2 with scan, %.1f um2 after growth %.2f, macros %.1f um2" \
  $cell_area [expr {$cell_area * $growth}] $growth $macro_area]
puts [format "die %.3f x %.3f um, inner corner (%.3f, %.3f), notch %.3f x %.3f um, L core %.0f um2" \
  $die_width $die_height $notch_x $notch_y \
  [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $core_l]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Shorten the rows that reach into the notch
set core_notch_x [microns [expr {$notch_x - $margin}]]
set core_notch_y [microns [expr {$notch_y - $margin}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $core_notch_y} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($core_notch_x - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Block the notch for placement and on every routing layer
set tech [ord::get_db_tech]
set notch [list [microns $notch_x] [microns $notch_y] [microns $die_width] [microns $die_height]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Find and place the macros
set memories [dict get $config macros]
set halo [dict get $memories halo_um]
set channel [dict get $memories pin_channel_um]
set search_channel [dict get $memories search_channel_um]

proc memory {role {engine ""}} {
  upvar #0 memories memories
  set rule [dict get $memories instances $role]
  set path [string map [list * $engine] [dict get $rule path]]
  set inst [find_instance $path]
  if {$inst eq ""} {
    utl::error FLW 10 "no instance $path"
  }
  if {[[$inst getMaster] getName] ne [dict get $rule master]} {
    utl::error FLW 11 "$path is a [[$inst getMaster] getName], not a [dict get $rule master]"
  }
  return $inst
}

# Place a memory with its pins on M4 and M5 tracks inside the core's L
proc place_memory {inst x y orient} {
  upvar #0 die_width die_width die_height die_height margin margin notch_x notch_x notch_y notch_y
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set pitch 0.048
  if {$orient eq "MY"} {
    set x [expr {round(($x + $width - 0.024) / $pitch) * $pitch + 0.024 - $width}]
  } else {
    set x [expr {round($x / $pitch) * $pitch}]
  }
  set y [expr {round($y / $pitch) * $pitch}]

  # Step back inside wherever rounding crossed a core edge
  while {$x < $margin} { set x [expr {$x + $pitch}] }
  while {$y < $margin} { set y [expr {$y + $pitch}] }
  while {$x + $width > $die_width - $margin} { set x [expr {$x - $pitch}] }
  while {$y + $height > $die_height - $margin} { set y [expr {$y - $pitch}] }
  while {$x + $width > $notch_x - $margin && $y + $height > $notch_y - $margin} {
    if {$x + $width - ($notch_x - $margin) < $y + $height - ($notch_y - $margin)} {
      set x [expr {$x - $pitch}]
    } else {
      set y [expr {$y - $pitch}]
    }
  }

  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  puts [format "%-45s %-20s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

proc memory_exists {role engine} {
  upvar #0 memories memories
  return [expr {[find_instance [string map [list * $engine] [dict get $memories instances $role path]]] ne ""}]
}

proc width_of {inst} { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }

# Stand the boundary memories on the west edge, either side of the request pins
set west_span [dict get $config pins west span]
set address_lower [memory address_lower]
set port_lower [memory port_lower]
place_memory $address_lower $margin \
  [expr {[lindex $west_span 0] * $die_height - $halo - [height_of $address_lower]}] MY
place_memory $port_lower $margin [expr {[lindex $west_span 1] * $die_height + $halo}] MY

# Pair the vector memories east of them, address south and port north
set vector_x [expr {$margin + [width_of $address_lower] + $search_channel}]
foreach {low high centre} [list \
  [memory address_vector_low] [memory address_vector_high] 0.25 \
  [memory port_vector_low] [memory port_vector_high] 0.75] {
  set y [expr {$centre * $die_height - [height_of $low] / 2}]
  set y [expr {min(max($y, $margin), $die_height - $margin - [height_of $low])}]
  place_memory $low $vector_x $y MY
  place_memory $high [expr {$vector_x + [width_of $low] + $channel}] $y MY
}

# Put the protocol vectors in the south arm near the inner corner
# A pin channel is left between it and the notch for the verdict wiring, and
# one between it and engine 2's memories, which end a halo short of the notch.
set protocol [memory protocol_vector]
set protocol_x [expr {$notch_x - $halo + [dict get $memories inner_channel_um]}]
place_memory $protocol $protocol_x [expr {$notch_y - $margin - $channel - [height_of $protocol]}] R0

# Line engine 0 along the notch's south edge, its two memories facing each other
set action [memory action 0]
set counter [memory counter 0]
set action_x [expr {$protocol_x + [width_of $protocol] + 2 * $halo}]
place_memory $action $action_x [expr {$notch_y - $margin - [height_of $action]}] MY
place_memory $counter [expr {$die_width - $margin - [width_of $counter]}] \
  [expr {$notch_y - $margin - [height_of $counter]}] R0

# Stack engine 1 along the notch's west edge
if {[memory_exists action 1]} {
  set action [memory action 1]
  set counter [memory counter 1]
  set action_y [expr {$die_height - $margin - [height_of $action]}]
  place_memory $action [expr {$notch_x - $margin - [width_of $action]}] $action_y R0
  place_memory $counter [expr {$notch_x - $margin - [width_of $counter]}] \
    [expr {$action_y - 2 * $halo - [height_of $counter]}] R0
}

# Stack engine 2 southwest of the inner corner
if {[memory_exists action 2]} {
  set action [memory action 2]
  set counter [memory counter 2]
  set action_y [expr {$notch_y - $channel - [height_of $action]}]
  place_memory $action [expr {$notch_x - $halo - [width_of $action]}] $action_y R0
  place_memory $counter [expr {$notch_x - $halo - [width_of $counter]}] \
    [expr {$action_y - 2 * $halo - [height_of $counter]}] R0
}

# Check each macro against the notch, the core and its neighbours
set placed {}
foreach inst [macro_instances] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 12 "[$inst getName] has no placement rule"
  }
  set box [$inst getBBox]
  if {[$box xMax] > $core_notch_x && [$box yMax] > $core_notch_y} {
    utl::error FLW 13 "[$inst getName] reaches into the notch"
  }
  if {[$box xMin] < [microns $margin] || [$box yMin] < [microns $margin] \
      || [$box xMax] > [microns [expr {$die_width - $margin}]] \
      || [$box yMax] > [microns [expr {$die_height - $margin}]]} {
    utl::error FLW 14 "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    set keep [microns $halo]
    if {[$box xMin] < [$other_box xMax] + $keep && [$other_box xMin] < [$box xMax] + $keep
        && [$box yMin] < [$other_box yMax] + $keep && [$other_box yMin] < [$box yMax] + $keep} {
      utl::error FLW 15 "[$inst getName] and [$other getName] overlap within their halos"
    }
  }
  lappend placed $inst
}

# Give the macros their halos and cut the rows around them
foreach inst [macro_instances] {
  odb::dbBox_create $inst [microns $halo] [microns $halo] [microns $halo] [microns $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [dict get $outline row_min_um]

# Constrain the pins on the west and south edges
set pins [dict get $config pins]
set horizontal [dict get $pins horizontal_layer]
set vertical [dict get $pins vertical_layer]
lassign [dict get $pins west span] low high
set_io_pin_constraint -pin_names [dict get $pins west ports] \
  -region left:[expr {$low * $die_height}]-[expr {$high * $die_height}]
lassign [dict get $pins south span] low high
set_io_pin_constraint -pin_names [dict get $pins south ports] \
  -region bottom:[expr {$low * $die_width}]-[expr {$high * $die_width}]

# Split the verdict pins over the notch's inner edges, from the inner corner out
set verdict_ports {}
foreach pattern [dict get $pins notch ports] {
  set found 0
  foreach bterm [$block getBTerms] {
    if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
      lappend verdict_ports [$bterm getName]
      incr found
    }
  }
  if {!$found} {
    utl::error FLW 17 "no port matches $pattern"
  }
}
set pitch [dict get $pins notch pitch_um]
set gap [dict get $pins notch corner_gap_um]
set depth 0.084
set half [expr {([llength $verdict_ports] + 1) / 2}]
set index 0
foreach name [lsort -dictionary $verdict_ports] {
  set offset [expr {$gap + ($index % $half) * $pitch}]
  if {$index < $half} {
    set x [expr {round(($notch_x + $offset - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer $vertical -location [list $x [expr {$notch_y - $depth / 2}]] \
      -pin_size [list 0.024 $depth]
  } else {
    set y [expr {round(($notch_y + $offset - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer $horizontal -location [list [expr {$notch_x - $depth / 2}] $y] \
      -pin_size [list $depth 0.024]
  }
  incr index
}

place_pins -hor_layers $horizontal -ver_layers $vertical \
  -min_distance [dict get $pins pitch_tracks] -min_distance_in_tracks

# Insert the taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25

# Check that every row has a tap
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
    puts "row [$row getName] from [um [$box xMin]] to [um [$box xMax]] at [um [$box yMin]] has no tap"
  }
}
if {$untapped} {
  utl::error FLW 16 "$untapped rows have no tap"
}
puts "taps: every one of [llength [$block getRows]] rows has a tap"

write_stage $::env(SGE_RESULTS)/2_floorplan.odb
