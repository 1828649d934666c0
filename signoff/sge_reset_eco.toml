# Salzwedel-SGE sign-off, level sge_reset_eco

include = ["signoff/sge_reset_eco.limits.toml", "signoff/sge_bumps.toml"]
design = "$source/design.json"
patience = 4

# The patched copy; make reset-eco-released-bench points it at a copy of the
# released RTL with the bench patch alone
[vars]
source = "build/reset_eco/src"

# The functional ECO's database, on the sge_eco database, and the patched
# copy's synthesis
[files]
synth = "build/reset_eco/1_synth.v"
odb = "build/reset_eco/sge_reset_eco.odb"
gds = "build/reset_eco/sge_reset_eco.gds"

# The patch removes nine registers, and the gates, repair buffers and hold
# buffers that only their cones and the replaced cones of the changed
# registers read go with them (the stage's summary lists them). Every other
# start cell keeps its place.
[frozen]
start = "build/eco/sge_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_handshake.settle*", "u_handshake.acknowledge_abort*", "u_ahb.response_abort*", "u_handshake.acknowledge", "_60098_", "_60099_", "_60100_"]
reason = "the patch removes the registers of the release 1.1 wait (u_handshake.settle, the abort flags u_handshake.acknowledge_abort and u_ahb.response_abort, the single acknowledge u_handshake.acknowledge, which two lines replace, and the three unnamed state bits of u_ahb that the patched synthesis encodes afresh), and the stage sweeps the cells that only their cones and the replaced cones of the changed registers read"

# Size of the change
# Set from the synthesis of the second RTL patch (transfer bit and two
# acknowledge lines), before the stage first ran on it: 207 gates in the new
# cones and 21 added registers, 10 removed registers and 182 released gates
# that only the replaced cones read, and 379 nets on the new cones. Each bound
# allows as much again for the hold and repair buffers that the start carries
# on the replaced paths and that the new paths need, and for the scan and
# clock nets of the added and removed registers. The first patch's bounds
# followed the same rule (370, 390 and 710). No start cell may move.
[[goal]]
figure = "cells_added"
max = 456

[[goal]]
figure = "cells_removed"
max = 384

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 758

# The committed text abstracts, held to the ones that make reset-eco-views
# builds from this level's database
[[rebuilt]]
committed = "views/sge.lef"
built = "build/reset_eco/views/sge.lef"

[[rebuilt]]
committed = "views/sge_*.lib"
built = "build/reset_eco/views/sge_*.lib"

# The new exchange planted back wrong into the patched copy (design review, R16)
[[fault]]
patch = "tests/faults/r16_acknowledge_ignored.patch"
fails = "bench:run/test=clock_ratio"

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
reason = "held by the AHB-Lite side while its request is high, and copied by the core on the edge after the synchronised request rises; the core starts the access only if the request still reads high on the next two edges"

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
