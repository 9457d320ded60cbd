include = "signoff/marlow_mcc.limits.toml"
name = "marlow_mcc_2_1"
design = "eco/release21_design.json"

[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[files]
synth = "build/release-2.1/flow/synth.v"
def = "build/release-2.1/flow/final.def"
gds = "build/release-2.1/flow/final.gds"

# Release 2.1, a metal-only fix on release 2.0's routed block
# The edit rewires spare cells and routes their nets again. Every cell, fill included, keeps its master
# and place, so the base layers must match release 2.0's routed DEF.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 2.1 changes only metal and via masks of release 2.0, whose base masks exist and which chip integration has already placed"

# The sign-off counts a cell as added when it gets its first connection and as removed when it loses its
# last one. The revision step moves bits 0 and 1 onto their twin tie cells, which had no connection, and
# leaves the two tie cells that drove them with none, so it shows as 2 added and 2 removed although no cell
# of the base layers changes, which base_layers above checks. The spares that carry the resume flag had
# their inputs on tie nets before, so they do not count.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Ports that the specification's budgets leave out
# Clock and reset pins are driven like every other input. Scan ports carry no budget in the functional
# mode, and the functional ports keep their budgets while shift mode runs every clock at 10 ns.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "trace_*"
modes = ["shift"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "viol_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_trace_fifo.read_gray", "u_trace_fifo.write_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing per move, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_request", "u_ring_node.u_core_side.cfg_acknowledge", "u_ring_node.u_core_side.snapshot_request", "u_ring_node.snapshot_acknowledge"]
reason = "toggle request and acknowledge of the configuration and counter-snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_core_side.core_running", "u_ring_node.running_echo"]
reason = "levels that tell the ring side the core side is out of reset, and its echo back"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.q"]
to = ["u_ring_node.u_core_side.u_ring_reset_sync.capture"]
reason = "the ring's synchronized reset as a level on the core side, which holds its half of the ring handshakes reset while it is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.capture"]
reason = "outside reset pin, synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_trace_n"]
to = ["u_trace_reset_sync.capture"]
reason = "outside reset pin, synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.capture"]
reason = "outside reset pin, synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_trace_fifo.core_alive", "u_trace_fifo.trace_alive"]
reason = "each side of the FIFO clears while the other side is in reset; the levels cross through two-flop synchronizers"

# The resume flag's cfg_word[4] and cfg_capture[4] are the spare flops that the edit takes for them
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_word", "spare_03_sdfhx1_0"]
to = ["u_ring_node.u_core_side.cfg_capture", "spare_03_sdfhx1_2"]
reason = "configuration word held still from its request toggle until the synchronized acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core_side.snapshot_word"]
to = ["u_ring_node.shadow"]
reason = "counter snapshot held still from its request toggle until the synchronized acknowledge returns"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "ring address strap, tied on the chip and never changed while the ring runs"
