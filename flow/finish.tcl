# Final views of the routed block: database, DEF, netlist and constraints, then the extracted parasitics
# and the final timing at both corners

set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/reports.tcl

# Database and DEF
# Both are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def

# Netlist without the cells that carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/final.v
write_sdc $::env(RESULTS_DIR)/final.sdc

# Parasitics and timing
# Extraction alone does not reach the timer, which reads the parasitics back from the SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
check_setup
stage_reports final

# Shift mode timing on the same parasitics
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/final.spef
stage_reports final_shift
