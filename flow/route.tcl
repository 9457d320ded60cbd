# Routing: global route, repair on the global routes, detailed route clear of the reserved M7 tracks,
# and filler

set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/reports.tcl

# Signals on M2 to M7 and clock trunks on M6 and M7, as in the clock tree stage. M8 and M9 carry only
# the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# Settings of the router's own, where the make include names a file of them. The clock nets into the clock
# gates are trunk nets as well, and get their layers there one net at a time.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Global route
# Routing stops here on any overflow. The congestion map and the paths on the global routes are the
# place to judge a change before detailed routing.
global_route -congestion_report_file $::env(RESULTS_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports global_route

# Repair on the global routes
# Setup repair takes no buffer out here. Those left from the tree stage are mostly hold buffers, some on
# the scan inputs' paths, which only the shift constraints check.
# SLVT cells that no path needs then go back to LVT (flow/vt_recover.tcl).
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/vt_recover.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
stage_reports global_route_repaired
source $::env(FLOW_DIR)/macro_clocks.tcl
macro_clock_report $::env(RESULTS_DIR)/global_route_macro_clocks.rpt
write_db $::env(RESULTS_DIR)/global_route.odb

# Keep-outs while routing
set block [ord::get_db_block]
source $::env(FLOW_DIR)/route_keepouts.tcl

# Detailed route
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/route_drc.rpt
check_antennas -report_file $::env(RESULTS_DIR)/route_antenna.rpt

# Filler
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(RESULTS_DIR)/route.odb
