# Salzwedel-SGE timing ECO

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
load_corners $::env(ECO_TIMING_IN)
set reports $::env(ECO_REPORTS)
file mkdir $reports
eco_step "read $::env(ECO_TIMING_IN)"

# Read each corner's parasitics, or extract them
if {[llength $::env(ECO_TIMING_SPEF)] == 2} {
  foreach corner {slow fast} spef $::env(ECO_TIMING_SPEF) {
    read_spef -corner $corner $spef
  }
} else {
  extract_apart $::env(ECO_TIMING_IN) $reports/eco_timing_in.spef
}
report_corners "before the timing ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
eco_step "timed the input"

# Repair the failing endpoints
set snapshot [cell_snapshot]
remove_fillers
start_incremental_route
repair_violations
set changed [changed_cells $snapshot]
legalise_only $changed
report_corners "after repair, before routing"
eco_step "repaired with [llength $changed] new or resized cells"

# Route the changed nets again
set nets [reroute_cells $changed $reports]
check_supply_pins
write_stage $::env(ECO_TIMING_OUT)
eco_step "routed $nets nets again"

# Report both corners on the extracted routing
extract_apart $::env(ECO_TIMING_OUT) $reports/eco_timing_out.spef
report_corners "after the timing ECO"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
eco_step "timed the output"
