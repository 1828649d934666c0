# Salzwedel-SGE static drop of one rail

set net_name $::env(DROP_NET)
set out $::env(DROP_OUT)
read_db $::env(DROP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  utl::error FLW 130 "$::env(DROP_ODB) has no net $net_name"
}

# Give each layer the platform's resistance per square
# The platform's RC file gives ohms per um of a wire of the layer's width and
# ohms per cut. Sign-off's drop analysis takes the same values per square, to
# the milliohm, and gives the layers that the file leaves out (V0 none, M8, M9
# and Pad M7's, V9 V8's), so this analysis reproduces its figures.
set handle [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc [read $handle]
close $handle
set ohms [dict create V0 0.0]
foreach {line name value} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $rc] {
  set width [ord::dbu_to_microns [[$tech findLayer $name] getWidth]]
  dict set ohms $name [format %.3f [expr {$value * 1000 * $width}]]
}
foreach {line name value} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $rc] {
  dict set ohms $name [format %.3f [expr {$value * 1000}]]
}
foreach {name from} {M8 M7 M9 M7 Pad M7 V9 V8} {
  if {![dict exists $ohms $from]} {
    utl::error FLW 131 "the platform's RC file gives no resistance for $from"
  }
  dict set ohms $name [dict get $ohms $from]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && ![dict exists $ohms [$layer getName]]} {
    utl::error FLW 132 "no resistance for layer [$layer getName]"
  }
}
dict for {name value} $ohms {
  [$tech findLayer $name] setResistance $value
}
puts "layer resistances: $ohms"

# Set the rails' voltages
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(DROP_SUPPLY) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Give every instance its power from the sign-off run
# The power report names instances without the database's escapes.
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set handle [open $::env(DROP_POWER)]
gets $handle header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  utl::error FLW 133 "$::env(DROP_POWER) starts with no instance, cell and total_w columns: $header"
}
set given 0
set total 0.0
set powers [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields end]
  if {![string is double -strict $watts]} {
    utl::error FLW 134 "$::env(DROP_POWER): no power in line: $line"
  }
  if {![dict exists $insts [lindex $fields 0]]} {
    if {$watts > 0} {
      utl::error FLW 135 "$::env(DROP_POWER) gives $watts W to [lindex $fields 0], which $::env(DROP_ODB) lacks"
    }
    continue
  }
  psm::set_inst_power [dict get $insts [lindex $fields 0]] [sta::cmd_scene] $watts
  dict set powers [lindex $fields 0] $watts
  incr given
  set total [expr {$total + $watts}]
}
close $handle

# Add the memories' specified power
# Their Liberty carries none, so the level's limits give each memory's power.
set handle [open $::env(DROP_LIMITS)]
set limits [read $handle]
close $handle
set memories [dict create]
foreach {line master milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+) = ([0-9.]+)} $limits] {
  dict set memories $master [expr {$milliwatts / 1000.0}]
}
if {![dict size $memories]} {
  utl::error FLW 139 "$::env(DROP_LIMITS) gives no macro_mw"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![dict exists $memories $master]} {
    utl::error FLW 140 "$::env(DROP_LIMITS) gives no power for memory $master"
  }
  if {[dict exists $memories $master]} {
    set name [string map {\\ {}} [$inst getName]]
    set watts [expr {[dict get $memories $master] + [dict get $powers $name]}]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + [dict get $memories $master]}]
  }
}
puts [format "power of %d instances, %.3f mW" $given [expr {$total * 1000}]]

# Feed the rail at its bumps only
# The solver feeds a net over all of its block pins, so the pins become plain
# wires and a pin the strap's width square stands at each feed point.
set sources {}
set handle [open $::env(DROP_BUMPS)]
set bumps [read $handle]
close $handle
if {![regexp -line "^sources\\.$net_name = (.*)\$" $bumps -> list]} {
  utl::error FLW 136 "$::env(DROP_BUMPS) gives no sources.$net_name"
}
foreach {point layer_name x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list] {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set side ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name
          && [$sbox xMin] <= $x && $x <= [$sbox xMax] && [$sbox yMin] <= $y && $y <= [$sbox yMax]} {
        set side [expr {min([$sbox getDX], [$sbox getDY])}]
      }
    }
  }
  if {$side eq ""} {
    utl::error FLW 137 "feed point ($layer_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]) lies on no $net_name strap"
  }
  lappend sources [list $layer_name [expr {$x - $side / 2}] [expr {$y - $side / 2}] [expr {$x + $side / 2}] [expr {$y + $side / 2}]]
}
if {![llength $sources]} {
  utl::error FLW 138 "$::env(DROP_BUMPS) lists no feed point of $net_name"
}
set swire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ${net_name}_feed]
}
set pin [odb::dbBPin_create $port]
foreach source $sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lrange $source 1 4]
}
$pin setPlacementStatus FIRM
puts "[llength $sources] feed points on $net_name"

# Solve
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
