# Salzwedel-SGE interface constraints of one mode

source [file join [file dirname [info script]] common.tcl]

set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)/sge_$mode.sdc

# Read the database and its extracted wires
# The port budgets refer to the register nearest the mean clock arrival,
# which each mode's file finds on the extracted wires, so the written file
# holds the latencies of this database.
suppress_message STA 1212
foreach library $::env(SGE_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_constraints

# Write the constraints as this database resolves them
write_sdc -no_timestamp -digits 3 $out
puts "wrote $out for mode $mode from $::env(SGE_SDC)"
