# Salzwedel-SGE clock trees and repair

source [file join [file dirname [info script]] common.tcl]

load_corners $::env(SGE_RESULTS)/6_detail_place.odb
set block [ord::get_db_block]
set closure [dict get [settings] closure]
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
clock_tree_synthesis -buf_list [dict get $closure clock_buffers] \
  -root_buf [dict get $closure clock_root_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size [dict get $closure clock_cluster_size] \
  -sink_clustering_max_diameter [dict get $closure clock_cluster_diameter_um]

# Split the wide leaf nets
# The tree builder gives a gated net with few registers an H-tree whose leaves
# can each drive registers far apart. The reorder entries' registers lie along
# the verdict pins, and such leaves spanned 150 um and had 724 ps of slew at
# global route. Some leaf buffers also stand 100 um from all of their
# registers. The global router keeps only nets without registers on the clock
# layers, so such leaves ran 120 um on M2 and 170 um on M3. On a leaf net (one
# that drives a register, gate or memory) that spans more than the limit with
# its driver, each group of loads within a radius gets a buffer of its own, so
# the wide net drives buffers alone.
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
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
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
    set members {}
    set others {}
    foreach load $remaining {
      if {abs([lindex $load 0] - $seed_x) + abs([lindex $load 1] - $seed_y) <= $radius} {
        lappend members $load
      } else {
        lappend others $load
      }
    }
    set remaining $others
    set centre_x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]]] / [llength $members]}]
    set centre_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]]] / [llength $members]}]
    set pins [lmap m $members {get_pins [lindex $m 2]}]
    insert_buffer -buffer_cell [dict get $closure clock_leaf_buffer] \
      -load_pins $pins -location [list $centre_x $centre_y] \
      -buffer_name clock_split_${split}_$group -net_name clock_split_${split}_$group
    incr group
  }
  puts [format "clock net %s: %d loads split into %d groups" [$net getName] [llength $loads] $group]
  if {[llength [$net getITerms]] != $group + 1} {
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

# Find each gated or memory branch with its registers' arrivals
# A branch starts at a clock gate or a memory's clock buffer. Registers that
# the root reaches through buffers alone belong to the empty head.
proc clock_branches {clock} {
  set branches {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set head ""
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]] || [string match memory_clock_buffer_* [$inst getName]]} {
        set head $inst
        break
      }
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

# Balance every branch against the register tree
# The tree builder clocks each gate by an estimate of the tree below it, and
# missed by up to 130 ps on this design. Early branches get buffers ahead of
# their head, and late ones move one level up the tree, until each lies within
# the tolerance of the mean arrival of the ungated registers.
set ::clock_delays 0
set tolerance [dict get $closure branch_tolerance_ps]
set step [dict get $closure clock_delay_step_ps]
set delay_master [[ord::get_db] findMaster [dict get $closure clock_delay_buffer]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  for {set round 1} {$round <= 6} {incr round} {
    set branches [clock_branches $name]
    set ungated [dict get $branches ""]
    set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    set delayed 0
    set raised 0
    dict for {head arrivals} $branches {
      if {$head eq ""} {
        continue
      }
      set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
      if {$offset < -$tolerance} {
        delay_branch $head [expr {max(1, int(-$offset / $step))}] $delay_master
        incr delayed
      } elseif {$offset > $tolerance} {
        set pin [clock_input $head]
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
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

# Repair the clock nets
repair_clock_nets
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
