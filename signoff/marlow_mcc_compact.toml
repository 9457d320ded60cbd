include = "signoff/marlow_mcc_compact.limits.toml"
design = "design.json"

# The spare cells of the layout under sign-off, which make counts in its routed DEF and passes with -D.
# Left empty here, so that a run without the count fails its goal on placed cells without spares.
[vars]
spares = ""
# The compact slot's starting utilization, which the own floorplan check holds the outline to
starting_utilization_pct = "56"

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
workload = "+test=workload +revision=5"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Release 5.0 keeps the chip's floorplan of release 4.0
# The compact slot's outline and every pin place stay as release 4.0 has them, so that the chip's floorplan
# and top-level routes do not change, while every mask inside is new. The start is release 4.0's routed DEF,
# which make rebuilds from its commit.
[frozen]
start = "build/release-4.0/final.def"
keep = ["pins", "outline"]
reason = "release 5.0 is laid out anew in release 4.0's slot, whose outline and pin places the chip's floorplan holds fixed"

# Targets of release 5.0, which keeps release 4.0's apart from the power
# Placed cells without the spares: release 1.2's 50,022, about 150 for the resume logic of release 2.1
# (its synthesis had 41,564 cells against 2.0's 41,410), and about 1% for a new synthesis. make counts
# the spares in the routed DEF (every cell named spare_*, the revision twins among them) and passes the
# count as spares; a run without it fails this goal.
[[goal]]
figure = "placed_cells_without_spares"
value = "placed_cells - $spares"
max = 50800

# Wire with the spares: release 1.2's 390,993 um, 11,000 um that the spares cost release 2.0, and 2%.
[[goal]]
figure = "wire_length_um"
max = 410000

# Power of the workload run, predicted before the first layout with the macro clocks gated (specification,
# Macro clock gates): release 4.0's 11.30 mW outside the macros (68.79 less 57.49 mW), the macros' 40.14 mW
# at the enable duties that the workload gives each clock pin (24.00 mW of locked per-instance power, 1.03
# mW of leakage and the clock-pin and signal-pin energy of the kit's Liberty), the gates' own 0.11 mW and
# 0.5 mW for the spread between layouts (record 024's floorplans spread 0.41 mW), 52.04 mW rounded up. A
# macro clock gate left open on every core cycle costs up to 2.42 mW, which this goal catches for any gate
# whose enable is off in more than a quarter of the cycles, and the clock report checks every gate's
# enable for the rest.
[[goal]]
figure = "power_mw"
max = 52.1

# Setup at SS in the functional mode keeps 80 ps, the reserve for a metal-only fix, which can only use
# spares to repair.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.080

# Hold at FF keeps 5 ps in both modes, which spare buffers can still repair.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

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

# Faults for the project's own checks
[[fault]]
name = "wire_on_reserved_track"
build = "tclsh tests/faults/reserved_track_wire.tcl build/flow/final.def build/flow/final.def"
command = "make -f tools/flow.mk rules-report"
says = "of a reserved track, FAIL"
needs = ["build/flow/final.def"]
