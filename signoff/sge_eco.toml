# Salzwedel-SGE sign-off, level sge_eco

include = ["signoff/sge_eco.limits.toml", "signoff/sge_bumps.toml"]
design = "design.json"
patience = 4

# The IR-drop ECO's database, on the routed sge database
[files]
synth = "build/flow/sge/1_synth.v"
odb = "build/eco/sge_eco.odb"
gds = "build/eco/sge_eco.gds"

[frozen]
start = "build/flow/sge/final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "the ECO moves leaf clock buffers out of the hot spots and legalises them, repairs timing with buffers and sizes, reroutes the nets of every moved, new or resized cell, adds straps and vias on M7, M8 and V6 to V8, and adds V2 to V4 via stacks where a rail crosses its lowest straps without one, so the netlist, the clock tree's places, the placement and the routing below M9 change"

# The committed text abstracts, held to the ones that make views builds from
# this level's database
[[rebuilt]]
committed = "views/sge.lef"
built = "build/views/sge.lef"

[[rebuilt]]
committed = "views/sge_*.lib"
built = "build/views/sge_*.lib"

# The review findings planted back into the RTL are faults of the RTL and the
# bench, which this level shares with sge, so they are planted at sge alone.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_shift.sdc"]

# Memories, with run-time Liberty copies that carry no placeholder power
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
lib = "build/flow/lib/fakeram7_64x256.lib"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]
lib = "build/flow/lib/fakeram_256x128.lib"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]
lib = "build/flow/lib/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib = "build/flow/lib/fakeregfile_128x64.lib"

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after synthesis"

# Unread AHB-Lite input
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave decodes only htrans[1], because it treats NONSEQ like SEQ and BUSY like IDLE"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_handshake.acknowledge"]
reason = "request and the two acknowledge lines of the four-phase handshake, one for each value of the transfer bit, each into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.not_ready", "u_ahb.not_ready_acknowledge"]
reason = "the core's not-ready flag after its reset and the AHB-Lite side's acknowledge of it, each into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_crossing"]
reason = "the core reset, registered on clk, into the AHB-Lite side's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_tag", "u_ahb.request_flush", "u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_data"]
reason = "the AHB-Lite side loads them in a transfer's address phase and keeps them while its request is high. After an AHB-Lite reset has cut the request, the next address phase can reload them one hclk edge later. The core copies them on the edge after the synchronised request rises and starts the access only if the request still reads high on the next two edges, so a copy taken while the request fell is dropped"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.acknowledge_data"]
reason = "loaded by the core when an access completes, and loaded by the AHB-Lite side once the synchronised acknowledge line of its transfer bit rises"

# Core reset, on the request interface's budget
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"

# Core clock port
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# Scan ports in functional mode, at half their clock's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AHB-Lite ports in shift mode, at half the shift period
[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port in shift mode, at half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
