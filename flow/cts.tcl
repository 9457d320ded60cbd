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
# The macros' clock pins are sinks of the register tree, so they are balanced with the flops. Clock gates
# are not copied, so the netlist keeps the RTL's gates one for one.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_SINK_SLEW) -no_gate_clones
report_cts -out_file $::env(RESULTS_DIR)/cts_tree.rpt

# Constraints again
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Hold into the macros
# The macros' hold checks read about 30 ps worse on the extracted routes than on the estimates, so their
# clock pins get more hold uncertainty in these repair sessions alone. The constraints keep 8 ps.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend macro_clock_pins [get_pins [$iterm getName]]
      }
    }
  }
}
set_clock_uncertainty -hold [expr {8 + $::env(MACRO_HOLD_MARGIN)}] $macro_clock_pins
estimate_parasitics -placement
stage_reports cts_unrepaired

# Repair
# Scan enable is left free, as in placement, so that the shift paths into the scan inputs get their hold
# repair together with the functional ones.
unset_case_analysis [get_ports scan_en]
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

write_db $::env(RESULTS_DIR)/cts.odb
