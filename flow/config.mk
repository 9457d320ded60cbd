# Design and flow settings, by stage

# Design
export DESIGN_NAME = marlow_mcc
export WINDOW ?= 73
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc
export PLATFORM = asap7
export NUM_CORES ?= 6
# The sign-off configuration in use: its targets, and the folder of its run, which the own scripts read
SIGNOFF_CONFIG ?= signoff/marlow_mcc.toml
SIGNOFF_OUT = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

# Synthesis
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the scan step can swap for an SDFH.
# Scan flops and clock gates come only from the RTL's wrappers and the scan step.
# The stock platform also bars the fractional-drive cells (*xp*, *x1p*). We measured the block both ways
# (record 012): without the bar every pin still had an access point and routing closed clean, while the
# bar cost 8.5% of the cell area and 59 ps of setup slack, so they are allowed here.
# FAx1 is kept out as well: the kit's Liberty times its SN output from its own CON output too, which the
# flat timer drops and the Liberty view's writer does not take as flat timing does, so one FAx1 on
# trace_valid's path to the FIFO's full flag made release 5.0's slow view read that port 10.8 ps better
# than flat timing (record 025).
export DONT_USE_CELLS = DFFHQx4_* SDF* ICG* DFFL* DHL* DLL* FAx1*

# Floorplan
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
# 6,224 um2 of cells and 5,775 um2 of macros at 48% and 1.5, on whole sites and rows
export CORE_WIDTH = 129.168
export CORE_HEIGHT = 193.860
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export STORE_CHANNEL = 4
export REGFILE_CHANNEL = 20
export REGFILE_STACK_GAP = 1
export CHANNEL_MOUTH = 5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
# Spare groups: no standard cell further than this from one, in um, before legalization moves them
export SPARE_RADIUS = 17
# The plan's group count. Where fewer groups already cover every cell, as with the matrix held as an
# array, the rest are placed farthest-first too.
export SPARE_GROUPS = 50
export SPARE_VT = R
# Reach matrix grid, in um: row r at MATRIX_X + r * MATRIX_PITCH_X, column c at MATRIX_Y + c * MATRIX_PITCH_Y
export MATRIX_X = 25.92
export MATRIX_Y = 3.24
export MATRIX_PITCH_X = 1.134
export MATRIX_PITCH_Y = 1.08

# Clock tree
# The trees use LVT buffers, which reach the far corner within the insertion limit and do not count
# against the SLVT share.
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_SINK_SLEW = 60
export MIN_CLK_ROUTING_LAYER = M6
export MAX_CLK_ROUTING_LAYER = M7
# Repair margins, from the budget measured on releases 2.0 and 4.0 (records 023 and 024). Sign-off read
# every endpoint within 200 ps of the worst at least 0.8 ps better than the flow's own final timing at SS,
# and the lowest 1% of all endpoints at most 0.5 ps worse, so setup is repaired to the 80 ps that a
# metal-only fix needs, plus 5 ps. At FF sign-off read the lowest 1% of hold endpoints up to 4.4 ps worse
# than the flow, and routing took up to 2.6 ps of hold after the last repair, so hold is repaired to
# 5 + 4.4 + 2.6 ps, 12 ps.
export SETUP_SLACK_MARGIN = 85
export HOLD_SLACK_MARGIN = 12
export SCAN_HOLD_MARGIN = 30
# SLVT cells go back to LVT after the repair on the global routes only where every path through them keeps
# this much setup slack, the setup margin and the 24.6 ps that the recovery cost when it went down to the
# margin itself (record 024)
export VT_RECOVER_FLOOR = 110
# Scan links are stitched anew once the tree is built, leaf by leaf, with the leaves in bands of this
# height, in um
export SCAN_LEAF_BAND = 10

# Routing
# Chip nets that cross the block own every fourth M7 track, at these positions from the die's origin in um.
export RESERVED_M7_OFFSET = 0.208
export RESERVED_M7_PERIOD = 0.256
export DETAILED_ROUTE_END_ITERATION = 64
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Post-route ECO
# Repair on the extracted parasitics holds the sign-off targets (setup +80 ps at SS, hold +5 ps at FF)
# with the gaps of the budget above, 1 ps for setup and 4.4 ps for hold, rounded up. Ends that already
# meet these margins are left as they are.
export ECO_SETUP_MARGIN = 81
export ECO_HOLD_MARGIN = 10

# Final views and reports
# The kit's fake memories have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
export CLOCK_PORTS = clk_core clk_trace clk_ring
export TRUNK_SHARE_MIN = 90
export CLOCK_INSERTION_MAX = 350
export CLOCK_SKEW_MAX = 80
export CLOCK_SLEW_MAX = 60
export PORT_REGISTER_WINDOW = 30
