# Timing reports of a stage, as build/flow/STAGE_setup.rpt, STAGE_hold.rpt and STAGE_summary.rpt

proc stage_reports {stage} {
  set prefix $::env(RESULTS_DIR)/$stage
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > ${prefix}_hold.rpt

  # Worst and total negative slack at each corner, then the limits and the area
  set summary [open ${prefix}_summary.rpt w]
  foreach corner $::corners {
    foreach {side label} {max setup min hold} {
      puts $summary [format "%-8s %-6s worst %8.1f ps  total negative %10.1f ps" $corner $label \
        [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${prefix}_summary.rpt
  report_design_area >> ${prefix}_summary.rpt
}
