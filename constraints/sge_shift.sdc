# Salzwedel-SGE scan shift mode

source /opt/signoff/sdc.tcl

# Define the core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define the AHB-Lite clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan on
# scan_enable stays 1 through a shift, so every scan flop takes SI and every
# clock gate is open. Timed as data, against either clock it reached the other
# clock's flops through the crossing bound of 941 ps, 6 ns late.
set_case_analysis 1 [get_ports scan_enable]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {request_ready verdict_valid verdict_data[*]}]
set_load 10 [get_ports {hreadyout hresp hrdata[*]}]
set_load 5 [get_ports {scan_out[*]}]

# Budget every data port at half the shift period
set budget 5000

# Time the core clock's ports from its mean register arrival
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n request_valid request_data[*] verdict_ready}]
set core_outputs [get_ports {request_ready verdict_valid verdict_data[*]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Constrain the core scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Time the AHB-Lite clock's ports from its mean register arrival
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus -max $budget $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max $budget $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Constrain the AHB-Lite scan chain
set_input_delay {*}$bus -max $budget [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[7]}]


# Bound the clock domain crossings
# clk and hclk stay asynchronous in shift. Each chain holds flops of one clock,
# so only the functional crossings remain, and they keep their one-period bound
# with the clock latencies ignored.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks, so it is not checked on the crossings.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10% because their Liberty has only a typical view.
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
