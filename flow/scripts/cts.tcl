# Salzwedel-SGE clock trees and repair

source [file join [file dirname [info script]] common.tcl]

load_corners $::env(SGE_RESULTS)/6_detail_place.odb
set block [ord::get_db_block]
set closure [dict get [settings] closure]
estimate_parasitics -placement

# Clone the wide clock gates
# Each reorder entry's gate drives 64 registers that lie along the verdict pins
# over about 150 um, and the tree builder gave such a gate an H-tree of its
# own, one level deeper than its neighbours. Each group of a gate's registers
# within a radius now gets its own copy of the gate, placed among them, so the
# tree balances to the gates and each copy drives its registers directly.
# A compact gate with more registers than a group is copied the same way,
# because the tree below it made its registers the latest of the tree.
set limit [dict get $closure clock_gate_span_um]
set radius [dict get $closure clock_gate_radius_um]
set group_size [dict get $closure clock_gate_group_size]
set cloned 0
set direct_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [um $x] [um $y] $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  if {[llength $loads] <= $group_size && ([llength $loads] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < $limit)} {
    lappend direct_gates $gate
    continue
  }

  # Group the registers from the west, at most group_size within the radius
  set remaining [lsort -real -index 0 $loads]
  set groups {}
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] seed_x seed_y
    set near {}
    foreach load $remaining {
      set distance [expr {abs([lindex $load 0] - $seed_x) + abs([lindex $load 1] - $seed_y)}]
      if {$distance <= $radius} {
        lappend near [list $distance $load]
      }
    }
    set members [lmap item [lrange [lsort -real -index 0 $near] 0 [expr {$group_size - 1}]] {lindex $item 1}]
    set remaining [lmap load $remaining {expr {[lsearch -exact $members $load] < 0 ? $load : [continue]}}]
    lappend groups $members
  }

  # Give every group but the first a copy of the gate
  set copy 0
  foreach members [lrange $groups 1 end] {
    set name "[$gate getName]_clone_$copy"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $members {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
    $clone setLocation [microns $x] [microns $y]
    $clone setPlacementStatus PLACED
    lappend direct_gates $clone
    incr copy
  }
  lappend direct_gates $gate
  set first [lindex $groups 0]
  set x [expr {[tcl::mathop::+ {*}[lmap m $first {lindex $m 0}]] / [llength $first]}]
  set y [expr {[tcl::mathop::+ {*}[lmap m $first {lindex $m 1}]] / [llength $first]}]
  $gate setLocation [microns $x] [microns $y]
  puts [format "clock gate %s: %d registers over %.1f um, %d groups" [$gate getName] [llength $loads] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    [llength $groups]]
  incr cloned $copy
}
puts "clock gates: $cloned copies added, [llength $direct_gates] gates drive their registers directly"

# Give every clock gate the strongest drive of its row height
# Synthesis gives ICGx1 or ICGx2, whose output slew at 23 fF is 103 ps at TT,
# against 46 ps for ICGx5, with the same 2.19 fF on the clock pin. A copy
# that drives its registers directly got up to 155 ps of slew at SS at
# global route in run c1, and sign-off's limit is 60 ps at TT.
set gate_cell [dict get $closure clock_gate_cell]
set resized 0
foreach gate [$block getInsts] {
  set name [[$gate getMaster] getName]
  if {[string match ICG* $name] && [regexp {^ICG[^_]*(_ASAP7_75t_[LRS]+)$} $name -> suffix]} {
    set master [[ord::get_db] findMaster "$gate_cell$suffix"]
    if {$master eq "NULL"} {
      error "no clock gate cell $gate_cell$suffix"
    }
    if {[$master getName] ne $name} {
      $gate swapMaster $master
      incr resized
    }
  }
}
puts "clock gates: $resized given $gate_cell"
detailed_placement
estimate_parasitics -placement

# Take the memories off the clock
# The tree builder would balance them on a tree of their own and clock them
# well ahead of their registers, so they are hung on the register tree instead.
# A memory clock pin is found by its net, because the counter banks' write
# clock launches nothing and so is no register clock pin.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  dict set clock_nets [[sta::sta_to_db_pin $pin] getNet] 1
}
set memory_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [dict exists $clock_nets [$iterm getNet]]} {
      dict lappend memory_pins $inst [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins taken off the clock: [llength [concat {*}[dict values $memory_pins]]]"

# Build the trees
# Sinks are clustered by at most 10 registers within 20 um. Against the
# default clusters this left the hold cells about the same (4,690 against 4,743).
# By default the tree builder puts the clock gates on a tree of their own, in
# clusters of 4 over up to 177 um, and pads the register tree to match with
# chains of BUFx12. In run c3 a register sat 11 to 18 cells below the root,
# up to 14 of them BUFx12. With -no_insertion_delay the gates are clustered
# with the registers, and the tree builder puts 5 or 6 buffers above a sink.
clock_tree_synthesis -buf_list [dict get $closure clock_buffers] \
  -root_buf [dict get $closure clock_root_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size [dict get $closure clock_cluster_size] \
  -sink_clustering_max_diameter [dict get $closure clock_cluster_diameter_um] \
  -no_insertion_delay

# Let each small gate drive its registers itself
# The tree builder gives every gated net a buffer level of its own. Under a
# gate with a group of nearby registers that level only adds delay, so its
# buffers are taken out and the gate moves up to the input of the leaf
# buffer that clocked it, where it stands level with the other leaf buffers.
# A gate moves up only while that net keeps under the fanout limit. Without
# the limit, nets of the tree's upper levels took up to 84 loads, and their
# gates' clock pins had 404 ps of slew at SS in run c3.
# A gate also stays where it is when the net above would then span more than
# a leaf may, because the wide leaves are split below, a level deeper.
set raise_limit [dict get $closure clock_raise_fanout]
set raise_span [microns [dict get $closure clock_leaf_span_um]]
proc can_raise {pin limit span} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  if {[llength [$input getITerms]] - 1 >= $limit} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [concat [$input getITerms] [list $pin]] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < $span}]
}
set collapsed 0
set raised_gates {}
foreach gate $direct_gates {
  set output [[$gate findITerm GCLK] getNet]
  set buffers {}
  set pending [list $output]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  foreach buffer $buffers {
    set next [[$buffer findITerm Y] getNet]
    if {$next ne "NULL"} {
      foreach iterm [$next getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          $iterm disconnect
          $iterm connect $output
        }
      }
    }
  }
  foreach buffer $buffers {
    set next [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$next ne "NULL" && [llength [$next getITerms]] == 0} {
      odb::dbNet_destroy $next
    }
    incr collapsed
  }

  set clock_pin [$gate findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {[can_raise $clock_pin $raise_limit $raise_span]} {
    set leaf [$driver getInst]
    $clock_pin disconnect
    $clock_pin connect [[$leaf findITerm A] getNet]
    dict set raised_gates [$gate getName] 1
    set leaf_output [$leaf findITerm Y]
    if {![llength [lsearch -all -inline -not -exact [[$leaf_output getNet] getITerms] $leaf_output]]} {
      set net [$leaf_output getNet]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
      incr collapsed
    }
  }
}
puts "clock gates: $collapsed buffers below [llength $direct_gates] small gates removed, [dict size $raised_gates] gates raised a level"
estimate_parasitics -placement

# Split the wide leaf nets
# The tree builder gives a gated net with few registers an H-tree whose leaves
# can each drive registers far apart. The reorder entries' registers lie along
# the verdict pins, and such leaves spanned 150 um and had 724 ps of slew at
# global route. Some leaf buffers also stand 100 um from all of their
# registers. The global router keeps only nets without registers on the clock
# layers, so such leaves ran 120 um on M2 and 170 um on M3. On a leaf net (one
# that drives a register, gate or memory) that spans more than the limit with
# its driver, each group of loads within a radius gets a buffer of its own, so
# the wide net drives buffers alone. A group takes at most as many loads as a
# raised gate's net, because a group of 31 loads on BUFx4 broke the clock slew
# limit in run c3. The leaf buffers on such a net stay where they are, because
# a split buffer above them made their registers the latest of the tree.
set limit [dict get $closure clock_leaf_span_um]
set radius [dict get $closure clock_leaf_radius_um]
set split 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set leaf 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
        continue
      }
      set leaf 1
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [um $x] [um $y] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {!$leaf || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set origin [$driver getLocation]
  set xs [concat [um [lindex $origin 0]] [lmap load $loads {lindex $load 0}]]
  set ys [concat [um [lindex $origin 1]] [lmap load $loads {lindex $load 1}]]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < $limit} {
    continue
  }
  set remaining [lsort -real -index 0 $loads]
  set group 0
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] seed_x seed_y
    set near {}
    foreach load $remaining {
      set distance [expr {abs([lindex $load 0] - $seed_x) + abs([lindex $load 1] - $seed_y)}]
      if {$distance <= $radius} {
        lappend near [list $distance $load]
      }
    }
    set members [lmap item [lrange [lsort -real -index 0 $near] 0 [expr {$raise_limit - 1}]] {lindex $item 1}]
    set remaining [lmap load $remaining {expr {[lsearch -exact $members $load] < 0 ? $load : [continue]}}]
    set centre_x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]]] / [llength $members]}]
    set centre_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]]] / [llength $members]}]
    set pins [lmap m $members {get_pins [lindex $m 2]}]
    insert_buffer -buffer_cell [dict get $closure clock_leaf_buffer] \
      -load_pins $pins -location [list $centre_x $centre_y] \
      -buffer_name clock_split_${split}_$group -net_name clock_split_${split}_$group
    incr group
  }
  puts [format "clock net %s: %d loads split into %d groups" [$net getName] [llength $loads] $group]
  if {[llength [$net getITerms]] != $group + $buffers + 1} {
    utl::error FLW 62 "[$net getName] still has [expr {[llength [$net getITerms]] - 1}] loads after the split"
  }
  incr split
}
puts "clock tree: $split wide leaf nets split"
detailed_placement
estimate_parasitics -placement

# Find the buffers that drive register clock pins, below each root net
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set registers 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential] && ![[[$load getInst] getMaster] isBlock]
              && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
            incr registers
          }
        }
        if {$registers} {
          lappend leaves $inst
        }
        lappend nets $output
      }
    }
  }
  return $leaves
}

# Hang each memory on a copy of the nearest leaf buffer
# The copy shares the leaf's input net, so the memory is clocked with the
# registers around it.
set index 0
dict for {inst pins} $memory_pins {
  set root [lindex $pins 0 1]
  set clock_pin [lindex $pins 0 0]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [tree_leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  if {$nearest eq ""} {
    utl::warn FLW 60 "no leaf buffer below [$root getName], [$inst getName] stays on the root net"
    foreach pin $pins {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $root
    }
    odb::dbNet_destroy $net
    continue
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "memory_clock_buffer_$index"]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  set box [$inst getBBox]
  set halo [microns [dict get [settings] macros halo_um]]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%-45s on a copy of %s, %.1f um away" [$inst getName] [$nearest getName] [um $best]]
  incr index
}
detailed_placement

# Time the ports from the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints can find only once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair the clock nets ahead of balancing them
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Find each branch with its registers' arrivals
# A branch starts at a clock gate, a memory's clock buffer or an ungated leaf
# buffer, one that drives no other buffer. A register on the tree's upper nets
# is a branch of its own.
proc leaf_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc clock_branches {clock} {
  set branches {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set head [$iterm getInst]
    set net [$iterm getNet]
    set first 1
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]] || [string match memory_clock_buffer_* [$inst getName]]} {
        set head $inst
        break
      }
      if {$first && [leaf_buffer $inst]} {
        set head $inst
      }
      set first 0
      set net [[$inst findITerm A] getNet]
    }
    dict lappend branches $head [get_property $pin arrival_max_rise]
  }
  return $branches
}

proc clock_input {head} {
  set pin [$head findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$head findITerm A]
  }
  return $pin
}

# Delay a branch by a chain of buffers ahead of its head
proc delay_branch {head count master} {
  set block [ord::get_db_block]
  set pin [clock_input $head]
  set net [$pin getNet]
  lassign [$head getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_delay_[incr ::clock_delays]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $pin disconnect
  $pin connect $net
}

# Balance every branch
# The tree builder balances its own leaves, but not the gates that were moved
# up or left where they were, nor the split leaves. Early branches get buffers
# ahead of their head, and late ones move one level up the tree where they can,
# until each lies within the tolerance of the target. The target is a
# percentile of the registers' arrivals, because only the late branches that
# cannot move up would be left out of a lower one. It is set once, since the
# delays overshoot and a target taken again each round kept rising.
set ::clock_delays 0
set tolerance [dict get $closure branch_tolerance_ps]
set step [dict get $closure clock_delay_step_ps]
set percentile [dict get $closure clock_target_percentile]
set delay_master [[ord::get_db] findMaster [dict get $closure clock_delay_buffer]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [lsort -real [concat {*}[dict values [clock_branches $name]]]]
  set target [lindex $arrivals [expr {int($percentile * ([llength $arrivals] - 1))}]]
  for {set round 1} {$round <= 6} {incr round} {
    set branches [clock_branches $name]
    set delayed 0
    set raised 0
    dict for {head arrivals} $branches {
      if {$head eq ""} {
        continue
      }
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
      set count [expr {round(-$offset / $step)}]
      if {$offset < -$tolerance && $count > 0} {
        delay_branch $head $count $delay_master
        incr delayed
      } elseif {$offset > $tolerance && ![dict exists $raised_gates [$head getName]]} {
        dict set raised_gates [$head getName] 1
        set pin [clock_input $head]
        set driver [[$pin getNet] getFirstOutput]
        if {[can_raise $pin $raise_limit $raise_span]} {
          $pin disconnect
          $pin connect [[[$driver getInst] findITerm A] getNet]
          incr raised
        }
      }
    }
    puts [format "clock %s, round %d: target %.1f ps, %d branches delayed, %d raised" \
      $name $round $target $delayed $raised]
    if {$delayed + $raised == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Order each scan chain by clock leaf
# Chains were stitched by place, across leaves whose arrivals differ by up to
# 200 ps, and hold repair put delay cells on most scan links. Each chain keeps
# its flops and clock, and is stitched again with its leaves in falling order
# of arrival, in bands of scan_arrival_band_ps, so that no link captures much
# later than it launches. The chain starts with the bands at or below its
# clock's mean arrival, because scan_in is timed from that mean, and ends
# with the later ones, so only the link between the two halves captures late.
# The leaves of a band run south to north or back, and each synchroniser's
# first stage stays right before its second.
package require json
package require json::write
set chains_file $::env(SGE_RESULTS)/scan_chains.json
set handle [open $chains_file]
set recorded [json::json2dict [read $handle]]
close $handle
set first_stage [dict get [settings] scan synchroniser_first_stage]
set band [dict get $closure scan_arrival_band_ps]

# Look up each scan flop and its clock arrival
set flops {}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[$inst findITerm SI] ne "NULL"} {
    set name [string map {\\ ""} [$inst getName]]
    dict set flops $name $inst
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
}

# Find each clock's mean arrival, from which the scan ports are timed
set sums {}
foreach chain [dict get $recorded chains] {
  foreach name [dict get $chain flops] {
    dict lappend sums [dict get $chain clock] [dict get $arrivals $name]
  }
}
set means [dict map {clock values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

set records {}
set links 0
foreach chain [dict get $recorded chains] {
  set names [dict get $chain flops]
  set mean_level [expr {int(floor([dict get $means [dict get $chain clock]] / $band))}]

  # Pair each synchroniser's first stage with the flop after it
  set units {}
  for {set i 0} {$i < [llength $names]} {incr i} {
    set name [lindex $names $i]
    if {[regexp $first_stage $name]} {
      lappend units [list $name [lindex $names [incr i]]]
    } else {
      lappend units [list $name]
    }
  }

  # Sort the units by arrival band, leaf and place
  set keyed {}
  foreach unit $units {
    set name [lindex $unit 0]
    set flop [dict get $flops $name]
    set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
    set level [expr {int(floor([dict get $arrivals $name] / $band))}]
    set leaf_y [lindex [$leaf getLocation] 1]
    set flop_y [lindex [$flop getLocation] 1]
    if {$level % 2} {
      set leaf_y [expr {-$leaf_y}]
      set flop_y [expr {-$flop_y}]
    }
    lappend keyed [list [expr {$level > $mean_level}] [expr {-$level}] $leaf_y [$leaf getName] $flop_y $unit]
  }
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -dictionary -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order [concat {*}[lmap item $keyed {lindex $item 5}]]

  # Stitch the chain again from its scan_in buffer to its scan_out buffer
  set net [[$block findBTerm [dict get $chain scan_in]] getNet]
  foreach iterm [$net getITerms] {
    set buffer_output [[$iterm getInst] findITerm Y]
    if {$buffer_output ne "NULL"} {
      set net [$buffer_output getNet]
    }
  }
  foreach name $order {
    set flop [dict get $flops $name]
    set input [$flop findITerm SI]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      incr links
    }
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      $output connect $net
    }
  }
  set port [$block findBTerm [dict get $chain scan_out]]
  set driver [[$port getNet] getFirstOutput]
  set buffer_input [[$driver getInst] findITerm A]
  if {$buffer_input eq "NULL"} {
    utl::error FLW 64 "[$port getName] is not driven by a buffer"
  }
  $buffer_input disconnect
  $buffer_input connect $net

  set last [lindex $order end]
  if {[regexp $first_stage $last]} {
    utl::error FLW 63 "chain [dict get $chain chain] ends on synchroniser first stage $last"
  }
  dict set chain flops $order
  lappend records $chain
}

# Remove the scan nets that lost their loads
set removed 0
foreach net [$block getNets] {
  if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan chains: $links links stitched again, $removed unloaded scan nets removed"

# Record the chains for the shift simulation
json::write indented false
set chain_objects {}
foreach chain $records {
  lappend chain_objects [json::write object chain [dict get $chain chain] \
    clock [json::write string [dict get $chain clock]] \
    scan_in [json::write string [dict get $chain scan_in]] \
    scan_out [json::write string [dict get $chain scan_out]] \
    flops [json::write array {*}[lmap name [dict get $chain flops] {json::write string $name}]]]
}
set file [open $chains_file w]
puts $file [json::write object cell_output [json::write string [dict get $recorded cell_output]] \
  chains [json::write array {*}$chain_objects]]
close $file
estimate_parasitics -placement

# Move each far leaf buffer to its loads
# The tree builder merges the memories and the notch into one blockage, the
# bounding box of them all, and moves a buffer that falls inside it to the
# box's edge. The registers and gate copies between the protocol memory and
# the notch lie inside that box, so in run r12-1 26 leaves stood 25 to 60 um
# west or south of their loads, and the far clock pins broke sign-off's slew
# limit. Once the trees are balanced, a leaf whose centre lies further than
# the leaf radius from the middle of its loads moves there, with its dummy
# loads.
set offset [microns [dict get $closure clock_leaf_radius_um]]
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set xs {}
      break
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  set leaf [$driver getInst]
  set box [$leaf getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $offset} {
    continue
  }
  foreach inst [concat [list $leaf] $dummies] {
    set inst_box [$inst getBBox]
    $inst setLocation [expr {$x - [$inst_box getDX] / 2}] [expr {$y - [$inst_box getDY] / 2}]
  }
  incr moved
}
puts "clock tree: $moved leaf buffers moved to their loads"
detailed_placement
estimate_parasitics -placement

# Report the widest clock nets
set spans {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    lappend spans [list $span [$net getName] [expr {[llength $xs] - 1}]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $spans] 0 4] {
  puts [format "clock net %s: %d loads over %.1f um of half perimeter" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}

# Report the trees
report_clock_arrivals
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
}
report_corners "clock tree, before repair"

# Split the widest scan enable nets
# Repair buffers these nets for slew alone, so after the gate copies joined
# them, two repeaters by the reorder buffer drove 69 and 64 pins over 50 um in
# run r12-1. They read 253 ps at global route and 333 ps after detailed
# routing, over the 320 ps limit. A net of more than twice the clock fanout
# limit whose pins spread over more than twice the leaf radius is split into
# groups of at most that limit within the radius, each behind a buffer of
# its own.
set enable_buffer BUFx4_ASAP7_75t_R
set radius [dict get $closure clock_leaf_radius_um]
set enable_group [dict get $closure clock_raise_fanout]
set split 0
foreach net [$block getNets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [um $x] [um $y] "[[$iterm getInst] getName]/SE"]
    }
  }
  if {[llength $loads] <= 2 * $enable_group} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread <= 2 * $radius} {
    continue
  }
  set remaining [lsort -real -index 0 $loads]
  set group 0
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] seed_x seed_y
    set near {}
    foreach load $remaining {
      set distance [expr {abs([lindex $load 0] - $seed_x) + abs([lindex $load 1] - $seed_y)}]
      if {$distance <= $radius} {
        lappend near [list $distance $load]
      }
    }
    set members [lmap item [lrange [lsort -real -index 0 $near] 0 [expr {$enable_group - 1}]] {lindex $item 1}]
    set remaining [lmap load $remaining {expr {[lsearch -exact $members $load] < 0 ? $load : [continue]}}]
    set centre_x [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]]] / [llength $members]}]
    set centre_y [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]]] / [llength $members]}]
    set pins [lmap m $members {get_pins [lindex $m 2]}]
    insert_buffer -buffer_cell $enable_buffer -load_pins $pins -location [list $centre_x $centre_y] \
      -buffer_name scan_enable_split_${split}_$group -net_name scan_enable_split_${split}_$group
    incr group
  }
  puts [format "scan enable net %s: %d pins split into %d groups" [$net getName] [llength $loads] $group]
  incr split
}
puts "scan enable: $split nets split"
detailed_placement
estimate_parasitics -placement

# Repair the scan enable nets, which the gate copies joined
repair_design_with_scan
detailed_placement
estimate_parasitics -placement

# Repair setup and hold
repair_corners
detailed_placement
estimate_parasitics -placement

# Check legality and supplies
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  utl::error FLW 61 "$violations placement violations"
}
check_supply_pins
report_cell_mix "clock tree"

# Report the slow and fast corners
report_corners "clock tree"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $::env(SGE_RESULTS)/7_cts.odb
