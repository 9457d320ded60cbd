include = ["signoff/marlow_mcc.limits.toml", "signoff/settings/marlow_mcc.toml"]
design = "design.json"

# The spare cells of the layout under sign-off, which make counts in its routed DEF and passes with -D.
# Left empty here, so that a run without the count fails its goal on placed cells without spares.
[vars]
spares = ""

[power]
workload = "+test=workload +revision=5"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 5.1 takes release 3.0's slot
# Laid out at the specification's 48% starting utilization, the block has the outline of release 3.0,
# and every pin keeps release 3.0's place, so that the chip's floorplan of that release serves again.
# The start is release 3.0's routed DEF, which make rebuilds from its commit.
[frozen]
start = "build/release-3.0/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 5.1 is release 5.0 laid out anew at 48% starting utilization, in release 3.0's slot, whose outline and pin places it keeps"

# Targets of release 5.1, which are release 5.0's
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
# 0.5 mW for the spread between layouts (record 024's floorplans spread 0.41 mW, and release 3.0's outline
# took 0.18 mW more than release 4.0's), 52.04 mW rounded up. A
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

# Faults for the project's own checks
[[fault]]
name = "wire_on_reserved_track"
build = "tclsh tests/faults/reserved_track_wire.tcl build/flow/final.def build/flow/final.def"
command = "make -f tools/flow.mk rules-report"
says = "of a reserved track, FAIL"
needs = ["build/flow/final.def"]
