# Salzwedel-SGE power grid

source [file join [file dirname [info script]] common.tcl]

load_stage $::env(SGE_RESULTS)/2_floorplan.odb
set block [ord::get_db_block]
set power [dict get [settings] power]

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and the M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay the M7 straps and the M8 mesh
# M7 joins M6 to M8, so every via joins two straps. The stacks from M5 to M8
# that this replaces left 1.54 um tall M6 pads, over the deck's maximum M6
# width of 0.64 um.
set m7_width [dict get $power m7_width_um]
set pitch [dict get $power m7_pitch_um]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$pitch / 2 - $m7_width}] -pitch $pitch \
  -offset [dict get $power m7_offset_um]
set width [dict get $power m8_width_um]
set pitch [dict get $power m8_pitch_um]
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
  -offset [dict get $power m8_offset_um]

# Run a VDD and a VSS strap on M9 under each bump column
set core [$block getCoreArea]
set width [dict get $power m9_width_um]
set separation [dict get $power m9_separation_um]
if {$separation + $width > [dict get $power pad_um]} {
  utl::error FLW 21 "the M9 strap pair is wider than a bump pad"
}
set first_vdd [expr {[dict get $power bump_offset_um] - $separation / 2}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$separation - $width}] \
  -pitch [dict get $power bump_pitch_um] -offset [expr {$first_vdd - [um [$core xMin]]}] -starts_with POWER

# Connect the layers
# The default via arrays break the cut spacing above M6, so the V6, V7 and V8
# arrays are spaced by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the memories on M5 over their M4 supply pins
# The memory straps reach M8 through the core grid's M6 and M7 straps, which
# cross the memories. Stacked vias from each of them to M8, at 2.16 um, had
# left M6 no horizontal track in half of the routing cells over the memories,
# the only free horizontal layer there, and global routing overflowed.
set memories {}
foreach inst [macro_instances] {
  lappend memories [[$inst getMaster] getName]
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -halo {2.16 2.16 2.16 2.16} \
  -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply_pins

write_stage $::env(SGE_RESULTS)/3_pdn.odb
