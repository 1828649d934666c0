# Gate netlist for simulation

read_db $::env(GATE_ODB)

# Write the logic cells only
# Taps, fill and decap have no function, and the platform models only some of them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(GATE_NETLIST)
puts "wrote $::env(GATE_NETLIST)"
