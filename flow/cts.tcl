# Clock trees, then setup and hold repair on the propagated clocks at the slow and fast corners

set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/reports.tcl

# Clock trunks, every clock net above the last buffer level, are kept to M6 and M7. Leaf nets, which
# reach the registers' and macros' clock pins, take the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# Trees
# The platform prices clock wire at 51 ohm/um, nearly three times what the leaf nets will see on M5.
# The tree runs through the clock gates to their registers, and each macro clock pin is a sink behind its
# own gate like a register behind a register gate, so the macro pins are balanced with the flops and the
# gate's delay is part of the macro branch. Clock gates are not copied, so the netlist keeps the RTL's
# gates one for one.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_SINK_SLEW) -no_gate_clones
report_cts -out_file $::env(RESULTS_DIR)/cts_tree.rpt
source $::env(FLOW_DIR)/scan_restitch.tcl

# Constraints again
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_reports cts_unrepaired

# Repair
# Every port that switches gets a buffer of its own. Scan enable is left free, as in placement, so that it
# keeps its buffer tree and the chain links from flop to flop get their hold repair with the functional
# paths.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Reports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_setup
stage_reports cts
source $::env(FLOW_DIR)/macro_clocks.tcl
macro_clock_report $::env(RESULTS_DIR)/cts_macro_clocks.rpt

# Shift mode
# The functional constraints take no hold check from the scan inputs, which meet each chain's first flop
# straight from the port while shifting. The session takes the shift constraints in place of the
# functional ones for one more hold repair.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# A scan input's hold is measured from the mean clock arrival of its chain to one flop, so it takes the
# whole spread of that clock's tree, which routing still moves. The first flop of each chain gets more
# hold uncertainty here.
set first_flops {}
foreach port [get_ports {scan_in[*]}] {
  foreach pin [get_fanout -from $port -endpoints_only] {
    lappend first_flops {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
}
set_clock_uncertainty -hold [expr {8 + $::env(SCAN_HOLD_MARGIN)}] $first_flops
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_reports cts_shift

# The functional repairs that follow see no hold check on these paths and would take their buffers out
# again, so the cells between each scan input and its first flop are kept as they are.
foreach port [get_ports {scan_in[*]}] {
  foreach cell [get_fanout -from $port -only_cells] {
    if {[get_full_name $cell] ne "" && ![get_property $cell is_sequential]} {
      set_dont_touch $cell
    }
  }
}

write_db $::env(RESULTS_DIR)/cts.odb
