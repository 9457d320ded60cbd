# Timing through the cells that ECO 1 added, in one mode at the slow and fast corners

set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# Added cells, as the edit listed them
set channel [open $::env(RESULTS_DIR)/eco1_cells.txt]
set added [split [string trim [read $channel]] \n]
close $channel
set pins {}
foreach name $added {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "added cell $name is not in final.odb"
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
}

# The worst setup path at the slow corner and the worst hold path at the fast corner, in the mode of
# ECO_REPORT_MODE. The port budgets take the clock arrivals of the built tree, as in the final stage.
set mode $::env(ECO_REPORT_MODE)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/final.spef
set report $::env(RESULTS_DIR)/eco1_paths_$mode.rpt
file delete $report
foreach {corner side} {slow max fast min} {
  report_checks -through $pins -path_delay $side -scene $corner -format full_clock_expanded \
    -fields {fanout cap slew} >> $report
}
