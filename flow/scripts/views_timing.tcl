# Salzwedel-SGE timing view of one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEWS_CORNER)
set view $::env(VIEWS_DIR)/sge_[string tolower $corner].lib

# Read this corner's Liberty alone
# With several corners in one session, every view would get the slow corner's
# clock-to-output, which hides hold misses at the top.
suppress_message STA 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_constraints

# Report the corner as the view sees it
puts "corner $corner"
report_clock_min_period
foreach side {max min} {
  puts [format "worst %s slack %.1f ps, total negative slack %.1f ps" $side \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
report_checks -path_delay max -to [get_ports verdict_valid] -format full_clock_expanded -digits 1
report_checks -path_delay min -from [get_ports request_valid] -format full_clock_expanded -digits 1

# Write the view
write_timing_model -library_name sge_[string tolower $corner] -cell_name sge $view
puts "wrote $view"
