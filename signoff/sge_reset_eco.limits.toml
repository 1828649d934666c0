# Salzwedel-SGE limits of the specification, level sge_reset_eco, the functional ECO of the core-reset recovery on the sge_eco database
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
# 3% at 1.25 times the virus power; static drop is linear in current, so 3 / 1.25
ir_drop_pct = 2.4

[timing]
# Crossings and asynchronous inputs settle within one core period
max_delay_ns = 0.941

# Core clock, 1.0625 GHz; setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

# AHB-Lite fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Request interface, both directions
[[timing.port]]
name = "request_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Verdict interface, both directions
[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AHB-Lite, against hclk
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power-virus run of the testbench, timed by its own FIGURE lines
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# SRAMs at one access per cycle; the 1R1W counter bank reads and writes every cycle
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_128x64 = 2.4

# Throughput: one lookup per 8/E cycles with seven matching rules
[[goal]]
figure = "lookup_interval_engines"
value = "bench_lookup_interval_cycles * bench_engines"
max = 8.0

# Engine count within the accepted range
[[goal]]
figure = "bench_engines"
min = 1
max = 3

# Latency: 14 cycles plus one per matching rule, without contention
[[goal]]
figure = "bench_latency_base_cycles"
max = 14

# L outline at 53% utilization over the frozen RTL's measured areas:
# a 247.32 x 185.49 um bounding box, one width step either side
[[goal]]
figure = "die_area_um2"
min = 45400
max = 46350
