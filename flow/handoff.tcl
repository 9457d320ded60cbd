# Timing view of the routed block at one corner (HANDOFF_CORNER), and at the slow corner its abstract
# The constraints are read without their driving cells, which would otherwise be counted into every arc of
# the view and hide hold at the chip level.

set corners [list $::env(HANDOFF_CORNER)]
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).spef
set_thread_count $::env(NUM_CORES)

set name $::env(DESIGN_NAME)
write_timing_model -corner $::env(HANDOFF_CORNER) -library_name ${name}_$::env(HANDOFF_CORNER) \
  $::env(HANDOFF_DIR)/${name}_$::env(HANDOFF_CORNER).lib
if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_abstract_lef $::env(HANDOFF_DIR)/$name.grown.lef
}
