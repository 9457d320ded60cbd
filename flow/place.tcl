# Placement: the reach matrix as an array, a first global placement, spare cells, scan stitching, a second
# global placement, repair and detailed placement

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# Scan enable is left free while cells are placed and repaired, so that it gets a buffer tree like any
# other net. The scan paths into SI are timed either way, since the SDFH's SI checks carry no condition.
unset_case_analysis [get_ports scan_en]

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/matrix_array.tcl

# First placement, for the spares and the chains
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/pins.tcl

# Second placement, with the chains and spares in
# It is not timing-driven. On release 3.0's netlist the timing-driven pass spread the registers along
# their late paths and cost 43,000 um of global-route wire (runs x3 and the first 3.0 layout), while the
# repair after the tree reached the same slack with about as many added cells either way.
global_placement -skip_initial_place -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
write_db $::env(RESULTS_DIR)/place_global.odb

# The spares and the matrix go back to the legalizer, and the revision tie cells get their twins
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] || [string match u_checker_pipeline.graph.matrix_row* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
source $::env(FLOW_DIR)/revision_twins.tcl
source $::env(FLOW_DIR)/macro_gates.tcl

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Reports, with scan enable held low again as the functional mode has it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_setup
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(RESULTS_DIR)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(RESULTS_DIR)/place_hold.rpt
report_worst_slack -max > $::env(RESULTS_DIR)/place_summary.rpt
report_tns >> $::env(RESULTS_DIR)/place_summary.rpt
report_worst_slack -min >> $::env(RESULTS_DIR)/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(RESULTS_DIR)/place_summary.rpt
report_design_area >> $::env(RESULTS_DIR)/place_summary.rpt

source $::env(FLOW_DIR)/place_checks.tcl

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
