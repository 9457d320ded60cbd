include = ["signoff/marlow_mcc_compact.limits.toml", "signoff/settings/marlow_mcc_compact.toml"]
design = "design.json"

# The spare cells of the layout under sign-off, which make counts in its routed DEF and passes with -D.
# Left empty here, so that a run without the count fails its goal on placed cells without spares.
[vars]
spares = ""
# The compact slot's starting utilization, which the own floorplan check holds the outline to
starting_utilization_pct = "56"

[power]
workload = "+test=workload +revision=5"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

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

# Faults for the project's own checks
[[fault]]
name = "wire_on_reserved_track"
build = "tclsh tests/faults/reserved_track_wire.tcl build/flow/final.def build/flow/final.def"
command = "make -f tools/flow.mk rules-report"
says = "of a reserved track, FAIL"
needs = ["build/flow/final.def"]
