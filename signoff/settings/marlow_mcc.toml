# Release 5.1's sign-off settings, shared by the sign-off of record and the power runs in other traffic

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

# The routed block
[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_word"]
to = ["u_ring_node.u_core_side.cfg_capture"]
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
