# Salzwedel-SGE reset ECO: hold the routed nets with their patches

# Hold the routed nets as special wires, with the router's patches
# hold_routed_nets (eco_common.tcl) copies each held net's wires through
# OpenDB's path iterator, which leaves out the patches that the router wrote
# as RECT in the wiring: the metal that brings a via's landing to the minimum
# area. The router then could not see them, and the checker found shorts,
# corner-spacing and end-of-line markers between rerouted nets and held ones
# (runs reset-r2 to reset-r7). The patches are read from a DEF of the session's
# database (scripts/def_patches.py) and added to each held net's special wire.
proc hold_routed_nets_with_patches {reports} {
  set block [ord::get_db_block]
  set def $reports/reset_hold.def
  set patches $reports/reset_hold_patches.txt
  write_def $def
  exec $::env(ECO_PYTHON) [file join $::eco_scripts .. .. scripts def_patches.py] \
    --def $def --out $patches >@ stdout
  file delete $def
  set held [hold_routed_nets]
  set swires [dict create]
  foreach entry $held {
    dict set swires [lindex $entry 0] [lindex $entry 1]
  }
  set tech [ord::get_db_tech]
  set added 0
  set skipped 0
  set handle [open $patches]
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6} {
      utl::error FLW 147 "unparsed line in $patches: $line"
    }
    lassign $fields name layer_name x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 148 "patched net $name is not in the database"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 149 "patch of $name on unknown layer $layer_name"
    }
    if {![dict exists $swires $net]} {
      incr skipped
      continue
    }
    odb::dbSBox_create [dict get $swires $net] $layer $x0 $y0 $x1 $y1 NONE
    incr added
  }
  close $handle
  eco_step "held [llength $held] routed nets as special wires with $added patches\
    ($skipped patches on nets that are not held)"
  return $held
}
