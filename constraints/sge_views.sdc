# Salzwedel-SGE timing views

# Propagate the clocks
# Views are written only from a database with clock trees, and the port
# budgets of the functional file then refer to the mean register arrival.
set ::clock_tree_built 1

# Read the functional constraints without their input drive
# write_timing_model adds the driving cell of the clock ports to every arc of
# the view, so set_driving_cell is ignored while the functional file is read.
# The ports then see ideal transitions, and the integrator's own drivers apply.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] sge_func.sdc]
} finally {
  rename set_driving_cell {}
  rename functional_set_driving_cell set_driving_cell
}
