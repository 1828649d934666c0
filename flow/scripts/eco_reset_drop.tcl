# Salzwedel-SGE drop of the functional ECO's database

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_ir_steps.tcl]

# Take the supply from the sign-off run whose power the analysis reads
set supply [exec sed -n {s/^Supply voltage *: *\([0-9.eE+-]*\) V$/\1/p} $::env(ECO_SUPPLY_LOG)]
if {$supply eq ""} {
  utl::error FLW 141 "no supply voltage in $::env(ECO_SUPPLY_LOG)"
}

# Analyse both rails as the IR-drop ECO's passes do
analyse_drop $::env(ECO_IR_IN) $::env(ECO_IR_DROP) $supply
foreach net {VDD VSS} {
  puts "$net: [exec grep {^Percentage drop} $::env(ECO_IR_DROP)/$net.log]"
}
