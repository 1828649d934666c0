# Salzwedel-SGE functional ECO of the core-reset recovery

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_reset_hold.tcl]
source [file join [file dirname [info script]] eco_ir_steps.tcl]
package require json::write

set ::clock_tree_built 1
load_corners $::env(RESET_ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(RESET_ECO_DIR)
set reports $::env(RESET_ECO_REPORTS)
file mkdir $out $reports
eco_step "read $::env(RESET_ECO_IN)"

# Time the input on the parasitics that sign-off extracted
foreach corner {slow fast} spef $::env(RESET_ECO_SPEF) {
  read_spef -corner $corner $spef
}
time_ports_on_parasitics
report_corners "before the reset ECO"
set timing_before [dict create]
foreach {corner side} {slow max slow min fast min} {
  dict set timing_before "${corner}_$side" [format %.1f [worst_slack $corner $side]]
}
eco_step "timed the input"

# Read the difference of the two syntheses
set cones [read_json $::env(RESET_ECO_CONES)]
set chains [read_json $::env(RESET_ECO_CHAINS)]
puts "[llength [dict get $cones removed]] registers removed, [llength [dict get $cones added]] added,\
  [llength [dict get $cones changed]] changed, [llength [dict get $cones gates]] gates in the new cones"

# Index the start's registers by their names without Yosys's suffix
proc plain {name} {
  return [string map {\\ ""} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential]} {
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
  }
}
proc start_register {base} {
  if {![dict exists $::registers $base]} {
    utl::error FLW 130 "the start database has no register $base"
  }
  return [dict get $::registers $base]
}

# Name new objects apart from the start's
# Yosys numbers its anonymous cells and nets afresh in every run, so the
# patched synthesis reuses names that the start gives to other objects.
proc new_name {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[[ord::get_db_block] findInst $escaped] eq "NULL" && [[ord::get_db_block] findNet $escaped] eq "NULL"} {
    return $escaped
  }
  return "reset_eco_$escaped"
}

# Record every net whose pins change
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched_nets [$net getName] 1
  }
}
proc connect_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

remove_fillers
start_incremental_route
set snapshot [cell_snapshot]

# Create the added registers as scan flops
set added [dict create]
foreach entry [dict get $cones added] {
  set base [dict get $entry register]
  set twin [scan_twin [dict get $entry master]]
  if {$twin eq ""} {
    utl::error FLW 131 "register $base is a [dict get $entry master], which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [new_name [dict get $entry instance]]]
  dict set added $base $inst
}

# Map the patched netlist's nets onto the database
set tie_cells [dict create]
proc database_net {name} {
  global cones block added
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }
  set net ""
  if {[dict exists [dict get $cones leaves] $name]} {
    set leaf [dict get [dict get $cones leaves] $name]
    switch -- [lindex $leaf 0] {
      register {
        lassign $leaf - base pin
        set inst [expr {[dict exists $added $base] ? [dict get $added $base] : [start_register $base]}]
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [new_name "${base}_$pin"]]
          $iterm connect $net
        }
      }
      port {
        set net [[$block findBTerm [lindex $leaf 1]] getNet]
      }
      memory {
        lassign $leaf - inst_name pin
        set net [[[$block findInst [string map {[ \\[ ] \\]} $inst_name]] findITerm $pin] getNet]
      }
      net {
        set net [$block findNet [string map {[ \\[ ] \\]} [lindex $leaf 1]]]
      }
      constant {
        set net [tie_net [lindex $leaf 1]]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      utl::error FLW 132 "net $name of the patched netlist ($leaf) has no net in the database"
    }
  } else {
    set net [odb::dbNet_create $block [new_name $name]]
  }
  dict set ::net_map $name $net
  return $net
}
set net_map [dict create]

# Give constants a tie cell of their own
proc tie_net {value} {
  if {![dict exists $::tie_cells $value]} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] "reset_eco_tie_$value"]
    set net [odb::dbNet_create $::block "reset_eco_tie_net_$value"]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    dict set ::tie_cells $value [list $inst $net]
  }
  return [lindex [dict get $::tie_cells $value] 1]
}

# Copy the new cones
set new_cells {}
foreach gate [dict get $cones gates] {
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} {
    utl::error FLW 133 "the database has no master [dict get $gate master]"
  }
  set inst [odb::dbInst_create $block $master [new_name [dict get $gate name]]]
  dict for {pin name} [dict get $gate pins] {
    if {[string match "1'*" $name]} {
      set net [tie_net [string index $name end]]
    } else {
      set net [database_net $name]
    }
    connect_pin [$inst findITerm $pin] $net
  }
  lappend new_cells $inst
}
eco_step "copied [llength $new_cells] gates of the new cones"

# Connect the added registers, all but their clock and scan pins
foreach entry [dict get $cones added] {
  set inst [dict get $added [dict get $entry register]]
  dict for {pin name} [dict get $entry pins] {
    if {$pin ne "CLK"} {
      connect_pin [$inst findITerm $pin] [database_net $name]
    }
  }
  lappend new_cells $inst
}

# Move the changed registers' inputs to the new cones
# A clock gate's copies made by the clock tree share its enable and follow it.
foreach entry [dict get $cones changed] {
  set inst [start_register [dict get $entry register]]
  set copies [list $inst]
  foreach other [$block getInsts] {
    if {[string match "[$inst getName]_clone_*" [$other getName]]} {
      lappend copies $other
    }
  }
  dict for {pin name} [dict get $entry pins] {
    if {$pin eq "CLK"} {
      utl::error FLW 134 "the patch changes the clock of [dict get $entry register]"
    }
    foreach copy $copies {
      connect_pin [$copy findITerm $pin] [database_net $name]
    }
  }
}
foreach value [dict keys $tie_cells] {
  lappend new_cells [lindex [dict get $tie_cells $value] 0]
}
eco_step "connected [llength [dict get $cones added]] added and [llength [dict get $cones changed]] changed registers"

# Place the new cells beside the cells they connect to
# Each new cell starts at the mean of the placed cells on its nets, taken
# again as its new neighbours find their places, and is then legalised with
# every other cell held.
proc neighbour_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
        lassign [dict get $placed $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
# Keep each new cell beside the control of its own side
# A new cell belongs to the side, slave or handshake, whose registers most of
# its placed neighbours are, and stays within 12 um of that side's state
# registers. In run reset-r2 a box around all cells of both sides took in the
# south arm's engine, and the core side's new flops landed among its
# registers.
proc side_of {name} {
  if {[regexp {^u_(ahb|handshake)\.} [string map {\\ ""} $name] -> side]} {
    return $side
  }
  return ""
}
set side_box [dict create]
foreach side {ahb handshake} {
  set xs {}
  set ys {}
  foreach {base inst} $registers {
    if {[string match "u_$side.state*" $base]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set margin [microns 12]
  dict set side_box $side [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  puts [format "%s box (%.1f, %.1f) to (%.1f, %.1f) um" $side {*}[lmap value [dict get $side_box $side] {um $value}]]
}
proc cell_side {inst} {
  set side [side_of [$inst getName]]
  if {$side ne ""} {
    return $side
  }
  set votes [dict create ahb 0 handshake 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set side [side_of [[$other getInst] getName]]
      if {$side ne ""} {
        dict incr votes $side
      }
    }
  }
  return [expr {[dict get $votes handshake] > [dict get $votes ahb] ? "handshake" : "ahb"}]
}
set sides [dict create]
foreach inst $new_cells {
  dict set sides $inst [cell_side $inst]
}
set centre [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set found [neighbour_centre $inst $placed]
    if {$found ne ""} {
      dict set centre $inst $found
    }
  }
  foreach inst [dict keys $centre] {
    lassign [dict get $centre $inst] x y
    lassign [dict get $side_box [dict get $sides $inst]] x0 y0 x1 y1
    dict set centre $inst [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
    dict set placed $inst [dict get $centre $inst]
  }
}

# Put each new cell on free sites that other nets' wires do not cross
# A net whose M1 or V1 shapes cross a new cell must be routed again, and an
# M2 wire over a new cell can block the access to its pins. In run reset-r6,
# which routed again every net with M1, V1 or M2 shapes over the new cells,
# 330 such nets were routed beside the cells' own 575. Each cell takes the
# free position within 6 um of its target with the least cost: its distance,
# plus 20 um for each site column that M1 or V1 of another net crosses and
# 2 um for each that M2 crosses.
set tech [ord::get_db_tech]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set region {}
foreach side {ahb handshake} {
  set box [bloat [dict get $side_box $side] [microns 8]]
  if {$region eq {}} {
    set region $box
  } else {
    set region [list [expr {min([lindex $region 0], [lindex $box 0])}] [expr {min([lindex $region 1], [lindex $box 1])}] \
      [expr {max([lindex $region 2], [lindex $box 2])}] [expr {max([lindex $region 3], [lindex $box 3])}]]
  }
}
set region_x0 [expr {[lindex $region 0] / $site_width * $site_width}]
set columns [expr {([lindex $region 2] - $region_x0) / $site_width + 1}]

# Index the rows of the region, and their occupied and crossed columns
set region_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $region 1] || [$box yMin] >= [lindex $region 3]} {
    continue
  }
  lappend region_rows $row
}
proc column_of {x} {
  return [expr {($x - $::region_x0) / $::site_width}]
}
set occupied [dict create]
set crossed_low [dict create]
set crossed_high [dict create]
foreach row $region_rows {
  dict set occupied $row [lrepeat $columns 0]
  dict set crossed_low $row [lrepeat $columns 0]
  dict set crossed_high $row [lrepeat $columns 0]
}
proc mark {table row x0 x1 value} {
  set list [dict get [set ::$table] $row]
  set first [expr {max(0, [column_of $x0])}]
  set last [expr {min($::columns - 1, [column_of [expr {$x1 - 1}]])}]
  for {set column $first} {$column <= $last} {incr column} {
    lset list $column [expr {[lindex $list $column] + $value}]
  }
  dict set ::$table $row $list
}
set row_base [tcl::mathfunc::min {*}[lmap row $region_rows {[$row getBBox] yMin}]]
set row_height [expr {[[[lindex $region_rows 0] getBBox] yMax] - [[[lindex $region_rows 0] getBBox] yMin]}]
set row_index [dict create]
foreach row $region_rows {
  dict lappend row_index [expr {([[$row getBBox] yMin] - $row_base) / $row_height}] $row
}
proc rows_of {y0 y1} {
  set found {}
  for {set index [expr {($y0 - $::row_base) / $::row_height}]} {$index <= ($y1 - 1 - $::row_base) / $::row_height} {incr index} {
    if {[dict exists $::row_index $index]} {
      lappend found {*}[dict get $::row_index $index]
    }
  }
  return $found
}
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set $inst 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {![boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region]} {
    continue
  }
  foreach row [rows_of [$box yMin] [$box yMax]] {
    mark occupied $row [$box xMin] [$box xMax] 1
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set rects [via_rects $shape {M1 V1 M2}]
      } else {
        set rects [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        if {$layer ni {M1 V1 M2} || ![boxes_overlap [list $x0 $y0 $x1 $y1] $region]} {
          continue
        }
        foreach row [rows_of $y0 $y1] {
          mark [expr {$layer eq "M2" ? "crossed_high" : "crossed_low"}] $row $x0 $x1 1
        }
      }
    }
  }
}

# Place the cells one by one, each on the best free position
set low_cost [microns 20]
set high_cost [microns 2]
set reach [microns 6]
set crossings 0
foreach inst $new_cells {
  if {![dict exists $centre $inst]} {
    utl::error FLW 135 "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $centre $inst] target_x target_y
  set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach row $region_rows {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $target_y)}]
    if {$dy > $reach || [$box yMax] - [$box yMin] != $height} {
      continue
    }
    set row_x0 [lindex [$row getOrigin] 0]
    set row_x1 [expr {$row_x0 + [$row getSiteCount] * $site_width}]
    set used [dict get $occupied $row]
    set low [dict get $crossed_low $row]
    set high [dict get $crossed_high $row]
    set first [expr {max(0, max([column_of $row_x0], [column_of [expr {int($target_x) - $reach}]]))}]
    set last [expr {min($columns - $width, [column_of [expr {int($target_x) + $reach}]])}]
    for {set column $first} {$column <= $last} {incr column} {
      set x [expr {$region_x0 + $column * $site_width}]
      if {$x < $row_x0 || $x + $width * $site_width > $row_x1} {
        continue
      }
      set cost [expr {abs($x - $target_x) + $dy}]
      if {$best ne "" && $cost >= [lindex $best 0]} {
        continue
      }
      set free 1
      set cross_low 0
      set cross_high 0
      for {set offset 0} {$offset < $width} {incr offset} {
        set index [expr {$column + $offset}]
        if {[lindex $used $index]} {
          set free 0
          break
        }
        incr cross_low [expr {[lindex $low $index] > 0}]
        incr cross_high [expr {[lindex $high $index] > 0}]
      }
      if {!$free} {
        continue
      }
      set cost [expr {$cost + $cross_low * $low_cost + $cross_high * $high_cost}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $cross_low]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 147 "no free position within 6 um of the target of [$inst getName]"
  }
  lassign $best cost row x cross_low
  incr crossings $cross_low
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  mark occupied $row $x [expr {$x + $width * $site_width}] 1
}
legalise_only $new_cells
eco_step "placed [llength $new_cells] new cells, on $crossings site columns that M1 or V1 of another net crosses"

# Clock each added register from the nearest leaf of its own tree
# The leaf is that of the nearest register of the same clock and side whose
# clock pin hangs on a clock buffer, not on a clock gate, and the scan enable
# is that register's too.
set domain [dict create]
foreach chain [dict get $chains chains] {
  foreach flop [dict get $chain flops] {
    dict set domain [lindex [split $flop \$] 0] [dict get $chain clock]
  }
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc nearest_register {inst clock side} {
  set best ""
  foreach {base other} $::registers {
    if {![dict exists $::domain $base] || [dict get $::domain $base] ne $clock || ![string match "u_$side.*" $base]} {
      continue
    }
    set clock_net [[$other findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$best eq "" || [distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  return $best
}

set leaves {}
foreach entry [dict get $cones added] {
  set base [dict get $entry register]
  set inst [dict get $added $base]
  set clock [lindex [dict get [dict get $cones leaves] [dict get $entry pins CLK]] 1]
  if {[lindex [dict get [dict get $cones leaves] [dict get $entry pins CLK]] 0] ne "port"} {
    utl::error FLW 136 "added register $base is not clocked from a clock port"
  }
  dict set domain $base $clock
  set neighbour [nearest_register $inst $clock [dict get $sides $inst]]
  connect_pin [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
  connect_pin [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
  lappend leaves [list $base $clock [[[$neighbour findITerm CLK] getNet] getName] [$neighbour getName]]
  puts "clocked $base from [[[$neighbour findITerm CLK] getNet] getName], the leaf of [$neighbour getName]"
}

# Take the removed registers out of their chains
# The next flop's scan input takes the removed flop's scan input net.
set order [dict create]
set chain_list {}
foreach chain [dict get $chains chains] {
  lappend chain_list [lmap flop [dict get $chain flops] {lindex [split $flop \$] 0}]
}
set removed_names [lmap entry [dict get $cones removed] {dict get $entry register}]
set kept_chains {}
foreach flops $chain_list {
  set kept {}
  foreach flop $flops {
    if {$flop ni $removed_names} {
      lappend kept $flop
      continue
    }
    set index [lsearch -exact $flops $flop]
    if {$index == [llength $flops] - 1} {
      utl::error FLW 137 "removed register $flop ends its scan chain"
    }
    set next [start_register [lindex $flops [expr {$index + 1}]]]
    set source [[[start_register $flop] findITerm SI] getNet]
    connect_pin [$next findITerm SI] $source
  }
  lappend kept_chains $kept
}
foreach entry [dict get $cones removed] {
  set inst [start_register [dict get $entry register]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  dict unset registers [dict get $entry register]
  odb::dbInst_destroy $inst
}
eco_step "removed [llength $removed_names] registers"

# Put the added registers on a chain of their own clock
# A synchroniser's stages go in together, first stage first, so no chain ends
# on a first stage. Each group goes between two neighbouring flops of its own
# side on its clock's chains, where it adds the least wire, never after a
# first stage and never at a chain's end.
proc register_inst {base} {
  return [expr {[dict exists $::added $base] ? [dict get $::added $base] : [start_register $base]}]
}
set groups {}
foreach entry [dict get $cones added] {
  set base [dict get $entry register]
  if {[string match *.stage1 $base]} {
    continue
  }
  regsub {\.data_out$} $base .stage1 first
  if {$first ne $base && [dict exists $added $first]} {
    lappend groups [list $first $base]
  } else {
    lappend groups [list $base]
  }
}
foreach group $groups {
  set head [dict get $added [lindex $group 0]]
  set clock [dict get $domain [lindex $group 0]]
  set best ""
  set chain_index 0
  foreach flops $kept_chains {
    set chain_clock [dict get [lindex [dict get $chains chains] $chain_index] clock]
    if {$chain_clock eq $clock} {
      for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set before [lindex $flops $index]
        set after [lindex $flops [expr {$index + 1}]]
        set side [dict get $sides $head]
        if {[string match *.stage1 $before] || ![string match "u_$side.*" $before] || ![string match "u_$side.*" $after]} {
          continue
        }
        set a [register_inst $before]
        set b [register_inst [lindex $flops [expr {$index + 1}]]]
        set cost [expr {[distance $a $head] + [distance $head $b] - [distance $a $b]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain_index $index]
        }
      }
    }
    incr chain_index
  }
  if {$best eq ""} {
    utl::error FLW 142 "no two neighbouring flops of side [dict get $sides $head] on a chain of $clock"
  }
  lassign $best cost chain_index index
  set flops [lindex $kept_chains $chain_index]
  set next [register_inst [lindex $flops [expr {$index + 1}]]]
  set source [[$next findITerm SI] getNet]
  foreach base $group {
    set inst [dict get $added $base]
    connect_pin [$inst findITerm SI] $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [new_name "${base}_QN"]]
      [$inst findITerm QN] connect $source
    }
  }
  connect_pin [$next findITerm SI] $source
  lset kept_chains $chain_index [linsert $flops [expr {$index + 1}] {*}$group]
  puts "chain $chain_index: [join $group {, }] after [lindex $flops $index]"
}

# Write the chains as the scan checks read them, with the database's names
set chain_records {}
set chain_index 0
foreach flops $kept_chains {
  set chain [lindex [dict get $chains chains] $chain_index]
  set names [lmap base $flops {plain [[register_inst $base] getName]}]
  lappend chain_records [json::write object chain [dict get $chain chain] clock [json::write string [dict get $chain clock]] \
    scan_in [json::write string [dict get $chain scan_in]] scan_out [json::write string [dict get $chain scan_out]] \
    flops [json::write array {*}[lmap name $names {json::write string $name}]]]
  incr chain_index
}
set handle [open $out/scan_chains.json w]
puts $handle [json::write object cell_output [json::write string [dict get $chains cell_output]] \
  chains [json::write array {*}$chain_records]]
close $handle
eco_step "wrote $out/scan_chains.json"

# Remove the cells that nothing reads any more
# A cell goes when none of its outputs has a load or a port and one of them
# lost a pin to the change, and the sweep repeats until no cell goes.
# Registers, clock gates and memories stay, and so do the clock tree's dummy
# loads, whose outputs were open before the change.
proc has_load {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $outputs]} {
      continue
    }
    set used 0
    set lost 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {[has_load $net]} {
        set used 1
        break
      }
      if {$net ne "NULL" && [dict exists $touched_nets [$net getName]]} {
        set lost 1
      }
    }
    if {!$used && $lost} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend swept [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      set sweeping 1
    }
  }
}
set emptied 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
eco_step "swept [llength $swept] cells that nothing reads and $emptied empty nets"

# Stop on a net that something reads and nothing drives
set undriven {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || ![has_load $net]} {
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    }
  }
  if {!$driven} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven]} {
  utl::error FLW 138 "[llength $undriven] nets are read and not driven, such as [lrange $undriven 0 9]"
}
write_db $reports/netlist.odb
eco_step "wrote the changed netlist to $reports/netlist.odb"

# Repair the timing where it fails
report_corners "after the netlist change, before repair"
repair_violations
set changed [changed_cells $snapshot]
legalise_only $changed
report_corners "after the reset ECO's repair, before routing"
eco_step "[llength $changed] cells new, moved or resized"

# Route the nets whose pins changed, with the other nets held
# The nets of changed cells, the nets whose pins changed and the nets whose
# wires cross the new cells lose their wires and are routed while every other
# net is held as a special wire (eco_common.tcl). What the router leaves, and
# what its checker then finds against the held nets, is routed again in
# rounds on the written database (reset_rounds).
proc route_changed {insts nets reports} {
  set nets [lsort -unique [concat $nets [signal_nets $insts]]]
  destroy_wires $nets
  global_route -end_incremental
  set lowest [[ord::get_db_tech] findLayer [lindex [dict get [settings] routing signal_layers] 0]]
  set pin_layers [list [[$lowest getLowerLayer] getLowerLayer] [$lowest getLowerLayer]]
  set neighbours [nets_over_cells $insts [lmap layer $pin_layers {$layer getName}]]
  destroy_wires $neighbours
  eco_step "[llength $nets] nets of changed cells and [llength $neighbours] nets over them lose their wires"
  for {set pass 1} {$pass <= 3} {incr pass} {
    set routing [unrouted_nets]
    foreach net $routing {
      dict set ::eco_routed_nets $net 1
    }
    forget_pin_access
    set held [hold_routed_nets_with_patches $reports]
    eco_step "pass $pass: routing [llength $routing] nets, [llength $held] nets held"
    set failed [catch {route_in_detail $reports} message]
    release_held_nets $held
    if {$failed} {
      error $message
    }
    if {[drt::detailed_route_num_drvs] || ![check_antennas]} {
      break
    }
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before $inst 1
    }
    repair_antennas
    set diodes [lmap inst [[ord::get_db_block] getInsts] {expr {[dict exists $before $inst] ? [continue] : $inst}}]
    destroy_wires [signal_nets $diodes]
    eco_step "pass $pass: [llength $diodes] antenna diodes, routing their nets again"
  }
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  set unrouted [unrouted_nets]
  eco_step "routed [dict size $::eco_routed_nets] nets: [drt::detailed_route_num_drvs] router violations,\
    $antennas antenna violations, [llength $unrouted] nets without wires"
  if {$antennas || [llength $unrouted]} {
    write_db $reports/eco_route_failed.odb
    utl::error FLW 102 "the ECO's routing is not clean, see $reports/eco_route_failed.odb"
  }
}

# Route again what the router or its checker flags, a round at a time
# Each round runs in a session of its own (eco_reset_round.tcl): the checker
# in the routing session keeps the router's view of the held nets. A round
# repairs the flagged places with the nets around them live and the rest
# held.
proc reset_rounds {odb def reports} {
  set handle [open $reports/reset_routed_nets.txt w]
  foreach net [dict keys $::eco_routed_nets] {
    puts $handle [$net getName]
  }
  close $handle
  if {[drt::detailed_route_num_drvs]} {
    file copy -force $reports/eco_route_drc.rpt $reports/reset_flagged.rpt
  } else {
    close [open $reports/reset_flagged.rpt w]
  }
  set ::env(RESET_ROUND_ODB) $odb
  set ::env(RESET_ROUND_DEF) $def
  set ::env(RESET_ROUND_REPORTS) $reports
  set rounds 8
  for {set round 1} {$round <= $rounds} {incr round} {
    set handle [open $reports/reset_flagged.rpt]
    set flagged [regexp -all {violation type:} [read $handle]]
    close $handle
    if {!$flagged} {
      set ::env(RESET_ROUND_MODE) check
      exec [auto_execok openroad] -no_init -no_splash -threads [ord::thread_count] \
        -log $reports/reset_check_$round.log -exit [file join $::eco_scripts eco_reset_round.tcl] >@ stdout 2>@ stderr
      file copy -force $reports/reset_flagged.rpt $reports/reset_check_$round.rpt
      set handle [open $reports/reset_flagged.rpt]
      set flagged [regexp -all {violation type:} [read $handle]]
      close $handle
      eco_step "round $round: the checker found $flagged markers"
      if {!$flagged} {
        return [expr {$round - 1}]
      }
    }
    set ::env(RESET_ROUND_MODE) route
    exec [auto_execok openroad] -no_init -no_splash -threads [ord::thread_count] \
      -log $reports/reset_round_$round.log -exit [file join $::eco_scripts eco_reset_round.tcl] >@ stdout 2>@ stderr
    eco_step "round $round: routed the nets of $flagged flagged places again"
  }
  utl::error FLW 103 "the ECO's routing is still flagged after $rounds rounds, see $reports/reset_flagged.rpt"
}

set nets {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
route_changed $changed $nets $reports

# Fill the rows again
set fill {}
foreach cell_name [dict get [settings] closure fill_cells] {
  foreach library [$db getLibs] {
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
  utl::error FLW 139 "$violations placement violations after fill"
}
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
eco_step "filled"

# Write the database and the DEF
# The markers of the router's checker are repaired on the written database.
write_stage $out/sge_reset_eco.odb
write_def $out/sge_reset_eco.def
set route_rounds [reset_rounds $out/sge_reset_eco.odb $out/sge_reset_eco.def $reports]

# List the nets whose routing differs from the start's
# The incremental router may move nets that the stage did not destroy, so the
# nets routed again are found by comparing the DEF with the start's.
exec $::env(ECO_PYTHON) [file join $::eco_scripts .. .. scripts rerouted_nets.py] \
  --start $::env(RESET_ECO_START_DEF) --result $out/sge_reset_eco.def --out $reports/rerouted_nets.txt >@ stdout
set ::eco_routed_nets [dict create]
set handle [open $reports/rerouted_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 141 "rerouted net $name is not in the database"
  }
  dict set ::eco_routed_nets $net 1
}
close $handle
eco_step "[dict size $::eco_routed_nets] nets are routed otherwise than in the start"

# List the boxes of the new cells and the rerouted nets for the region DRC
# Boxes that overlap join where their union is no larger than the two apart.
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}
set boxes {}
foreach inst [changed_cells $snapshot] {
  set bbox [$inst getBBox]
  lappend boxes [list [expr {[um [$bbox xMin]] - 1}] [expr {[um [$bbox yMin]] - 1}] \
    [expr {[um [$bbox xMax]] + 1}] [expr {[um [$bbox yMax]] + 1}]]
}
foreach net [dict keys $::eco_routed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lassign [wire_box $wire] x0 y0 x1 y1
    lappend boxes [list [expr {[um $x0] - 1}] [expr {[um $y0] - 1}] [expr {[um $x1] + 1}] [expr {[um $y1] + 1}]]
  }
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
set touched {}
foreach box $merged {
  lappend touched [list "reset_$index" $box]
  incr index
}
set handle [open $out/eco_regions.json w]
puts $handle [json::write array {*}[lmap region $touched {
  lassign $region name box
  json::write object name [json::write string $name] box [json::write array {*}[lmap value $box {format %.3f $value}]]
}]]
close $handle
eco_step "wrote $out/eco_regions.json with [llength $touched] regions"

# Check the regions and repair what the check finds
set drc_rounds 0
set drc_first ""
for {set round 1} {1} {incr round} {
  stream_gds $out/sge_reset_eco.def $out/sge_reset_eco.gds $reports/eco_gds_$round.log
  set markers [region_drc $out/sge_reset_eco.gds $out/eco_regions.json $::env(ECO_DRC) $reports/drc_region_$round.log]
  if {$drc_first eq ""} {
    set drc_first [llength $markers]
  }
  eco_step "region DRC round $round: [llength $markers] markers to repair"
  if {![llength $markers]} {
    break
  }
  if {$round > $::eco_drc_rounds} {
    utl::error FLW 140 "[llength $markers] region DRC markers are left after $::eco_drc_rounds rounds, see $reports/drc_region_$round.log"
  }
  file copy -force $::env(ECO_DRC)/new_markers.json $reports/drc_markers_$round.json
  repair_drc_markers_apart $out/sge_reset_eco.odb $reports $reports/drc_markers_$round.json $round
  incr drc_rounds
}

# Report both corners on the extracted routing
extract_apart $out/sge_reset_eco.odb $out/sge_reset_eco.spef
report_corners "after the reset ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing_after [dict create]
foreach {corner side} {slow max slow min fast min} {
  dict set timing_after "${corner}_$side" [format %.1f [worst_slack $corner $side]]
}
eco_step "timed the output"

# Write the summary
proc json_dict {values} {
  set pairs {}
  dict for {key value} $values {
    lappend pairs $key [expr {[string is double -strict $value] ? $value : [json::write string $value]}]
  }
  return [json::write object {*}$pairs]
}
set handle [open $out/eco_summary.json w]
puts $handle [json::write object \
  input [json::write string $::env(RESET_ECO_IN)] \
  registers_removed [json::write array {*}[lmap name $removed_names {json::write string $name}]] \
  registers_added [json::write array {*}[lmap entry [dict get $cones added] {json::write string [dict get $entry register]}]] \
  registers_changed [json::write array {*}[lmap entry [dict get $cones changed] {json::write string [dict get $entry register]}]] \
  gates_copied [llength [dict get $cones gates]] \
  cells_swept [json::write array {*}[lmap cell $swept {json::write array {*}[lmap value $cell {json::write string $value}]}]] \
  cells_changed [llength [changed_cells $snapshot]] \
  clock_leaves [json::write array {*}[lmap leaf $leaves {json::write array {*}[lmap value $leaf {json::write string $value}]}]] \
  nets_changed [llength $nets] \
  nets_routed [dict size $::eco_routed_nets] \
  route_rounds $route_rounds \
  region_drc_first_markers $drc_first \
  region_drc_rounds $drc_rounds \
  slack_before_ps [json_dict $timing_before] \
  slack_after_ps [json_dict $timing_after] \
  seconds [expr {([clock milliseconds] - $::eco_start) / 1000}]]
close $handle
puts "wrote $out/eco_summary.json"
