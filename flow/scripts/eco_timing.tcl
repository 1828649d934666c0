# Salzwedel-SGE timing ECO

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
# Whether clock drivers are moved, and whether slow nets are split (see below)
set ::eco_relocate_clock_drivers 0
set ::eco_split_slow_nets 1
load_corners $::env(SGE_RESULTS)/9_detail_route.odb
set reports $::env(SGE_RESULTS)/reports
file mkdir $reports
eco_step "read 9_detail_route.odb"

# Time the input on the detailed routing stage's own extraction
foreach corner {slow fast} {
  read_spef -corner $corner $reports/9_detail_route.spef
}
time_ports_on_parasitics
report_corners "before the timing ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
set failures [timing_failures]
eco_step "timed the input, [expr {[llength $failures] ? [join $failures {; }] : {nothing fails}}]"

# Bring the clock pins within the slew limit, balance the clock tree and
# repair by threshold-voltage swaps, which need no routing
# The slew comes first, so that the balance starts from the tree's final
# drive strengths.
set swapped [repair_clock_pin_slew_by_vt_swap]
eco_step "swapped the threshold voltage of [llength $swapped] clock cells for the slew at clock pins"
set period [get_property [get_clocks clk] period]
set limits [dict get [settings] closure limits]
set balanced [balance_clock_by_vt_swap [expr {[dict get $limits insertion_delay] * $period}] \
                [expr {[dict get $limits register_spread] * $period}] 3.0]
eco_step "swapped the threshold voltage of [llength $balanced] clock tree cells"
set balanced [balance_port_registers_by_vt_swap]
eco_step "swapped the threshold voltage of [llength $balanced] clock tree cells for the port registers' skew"
set swapped [repair_slew_by_vt_swap 2.0]
eco_step "swapped the threshold voltage of [llength $swapped] drivers for the slew limit"
set swapped [repair_by_vt_swap]
eco_step "swapped the threshold voltage of [llength $swapped] data cells"
report_corners "after the swaps"
set failures [timing_failures]

# Repair the clock-pin slew and what still fails, and route the changed nets again
# Larger clock buffers are the last resort, since their nets are routed again.
set snapshot [cell_snapshot]
start_incremental_route
set resized [repair_clock_pin_slew 0]
eco_step "resized [llength $resized] clock buffers for the slew at clock pins"
# Moving clock drivers needs routing, and on run r12-1 the marker rounds
# after it and the splits went from 38 to 17 and 25 markers in three rounds of
# 12 minutes and had not converged when the stage was stopped
# (runs/release_1_2.rst), so that step runs only when
# eco_relocate_clock_drivers is set. The slow nets are split on the detailed
# routing's extraction, ahead of repair_violations. On run r12-2 repair_design
# stood in for the split: on the global router's estimate it stopped with
# RSZ-0074 on 50 nets in turn and repaired nothing, and the hold leftovers
# that were then timed on that estimate took 364 delay cells.
set moved {}
set added {}
if {$::eco_relocate_clock_drivers} {
  set moved [relocate_clock_drivers]
  eco_step "moved [llength $moved] clock cells for the slew at clock pins"
}
if {$::eco_split_slow_nets} {
  set added [split_slow_nets]
  eco_step "split slow nets with [llength $added] buffers"
}
if {[llength $resized] || [llength $moved] || [llength $added]} {
  set failures [timing_failures]
}
if {[llength $failures]} {
  repair_violations
}
set changed [changed_cells $snapshot]
eco_step "repaired with [llength $changed] new or resized cells"
if {[llength $changed]} {
  legalise_only $changed
  report_corners "after repair, before routing"
  set nets [reroute_cells $changed $reports]
  eco_step "routed $nets nets again"
}
check_supply_pins
write_stage $::env(SGE_RESULTS)/9_eco_timing.odb
repair_markers_apart $::env(SGE_RESULTS)/9_eco_timing.odb $reports

# Report both corners on the extracted routing
# With no cell changed, the detailed routing's extraction still holds, and it
# is read again, since repair_violations leaves the timer on the global
# router's estimate. On r12-1 the output was otherwise timed on that
# estimate, which put 168 clock pins over the limit, and the swaps that
# mended them missed hold by 39.9 ps.
if {[llength $changed]} {
  extract_apart $::env(SGE_RESULTS)/9_eco_timing.odb $reports/9_eco_timing.spef
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/9_detail_route.spef
  }
  time_ports_on_parasitics
}
report_corners "after the timing ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
set failures [timing_failures]
eco_step "timed the output, [expr {[llength $failures] ? [join $failures {; }] : {nothing fails}}]"

# Mend what the extracted routing still fails by swaps, which keep every wire
# The estimate before routing can miss what the routed nets change: in run c7
# the rerouted leaf of the verdict registers missed hold by 7.5 ps at FF after
# the estimate had read +5.4 ps.
if {[llength $failures]} {
  set swapped [concat [repair_clock_pin_slew_by_vt_swap] [balance_port_registers_by_vt_swap] \
                 [repair_slew_by_vt_swap 2.0] [repair_by_vt_swap]]
  eco_step "swapped the threshold voltage of [llength $swapped] cells on the extracted routing"
  if {[llength $swapped]} {
    set swaps {}
    foreach name [lsort -unique $swapped] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      lappend swaps [$inst getName] [[$inst getMaster] getName]
    }
    apply_swaps_apart $::env(SGE_RESULTS)/9_eco_timing.odb $swaps
    report_corners "after the swaps on the extracted routing"
    report_checks -path_delay min -scenes fast -group_path_count 3 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set failures [timing_failures]
    eco_step "timed the output again, [expr {[llength $failures] ? [join $failures {; }] : {nothing fails}}]"
  }
}
