name,figure,value
marlow_mcc,bench_cycles,30491
marlow_mcc,bench_events_per_cycle,1
marlow_mcc,bench_halt_drain_fewest,0
marlow_mcc,bench_halt_drain_most,7
marlow_mcc,bench_halt_record_spacing_cycles,7
marlow_mcc,bench_halt_resume_ready_ns,43.2
marlow_mcc,bench_head_to_record_cycles,8
marlow_mcc,bench_workload_end_ns,32662
marlow_mcc,bench_workload_start_ns,13459.1
marlow_mcc,cell_area_um2,7955.36
marlow_mcc,core_area_um2,25040.5
marlow_mcc,die_area_um2,25742.9
marlow_mcc,excepted_endpoints,1492
marlow_mcc,exceptions,13
marlow_mcc,hold_slack_ns,0.012304
marlow_mcc,max_delays_ns,1
marlow_mcc,period_ns,1.111
marlow_mcc,placed_cells_without_spares,49340
marlow_mcc,power_mw,51.4787
marlow_mcc,setup_slack_ns,0.139797
marlow_mcc,synth_cells,41285
marlow_mcc,timed_endpoints,63333
marlow_mcc,wire_length_um,374349
marlow_mcc_2_1,bench_cycles,30491
marlow_mcc_2_1,bench_events_per_cycle,1
marlow_mcc_2_1,bench_halt_drain_fewest,0
marlow_mcc_2_1,bench_halt_drain_most,7
marlow_mcc_2_1,bench_halt_record_spacing_cycles,7
marlow_mcc_2_1,bench_halt_resume_ready_ns,43.2
marlow_mcc_2_1,bench_head_to_record_cycles,8
marlow_mcc_2_1,bench_workload_end_ns,32662
marlow_mcc_2_1,bench_workload_start_ns,13459.1
marlow_mcc_2_1,cell_area_um2,8211.43
marlow_mcc_2_1,core_area_um2,25040.5
marlow_mcc_2_1,die_area_um2,25742.9
marlow_mcc_2_1,excepted_endpoints,1496
marlow_mcc_2_1,exceptions,14
marlow_mcc_2_1,hold_slack_ns,0.011109
marlow_mcc_2_1,max_delays_ns,1
marlow_mcc_2_1,period_ns,1.111
marlow_mcc_2_1,power_mw,69.6817
marlow_mcc_2_1,setup_slack_ns,0.174561
marlow_mcc_2_1,synth_cells,41564
marlow_mcc_2_1,timed_endpoints,50772
marlow_mcc_2_1,wire_length_um,441774
marlow_mcc_compact,bench_cycles,30491
marlow_mcc_compact,bench_events_per_cycle,1
marlow_mcc_compact,bench_halt_drain_fewest,0
marlow_mcc_compact,bench_halt_drain_most,7
marlow_mcc_compact,bench_halt_record_spacing_cycles,7
marlow_mcc_compact,bench_halt_resume_ready_ns,43.2
marlow_mcc_compact,bench_head_to_record_cycles,8
marlow_mcc_compact,bench_workload_end_ns,32662
marlow_mcc_compact,bench_workload_start_ns,13459.1
marlow_mcc_compact,cell_area_um2,7890.32
marlow_mcc_compact,core_area_um2,21434
marlow_mcc_compact,die_area_um2,22084.2
marlow_mcc_compact,excepted_endpoints,1492
marlow_mcc_compact,exceptions,14
marlow_mcc_compact,hold_slack_ns,0.010017
marlow_mcc_compact,max_delays_ns,1
marlow_mcc_compact,period_ns,1.111
marlow_mcc_compact,placed_cells_without_spares,48947
marlow_mcc_compact,power_mw,51.3435
marlow_mcc_compact,setup_slack_ns,0.14338
marlow_mcc_compact,synth_cells,41285
marlow_mcc_compact,timed_endpoints,50814
marlow_mcc_compact,wire_length_um,368543
marlow_mcc_metal1,bench_cycles,30491
marlow_mcc_metal1,bench_events_per_cycle,1
marlow_mcc_metal1,bench_halt_drain_fewest,0
marlow_mcc_metal1,bench_halt_drain_most,7
marlow_mcc_metal1,bench_halt_record_spacing_cycles,7
marlow_mcc_metal1,bench_halt_resume_ready_ns,43.2
marlow_mcc_metal1,bench_head_to_record_cycles,8
marlow_mcc_metal1,bench_workload_end_ns,32662
marlow_mcc_metal1,bench_workload_start_ns,13459.1
marlow_mcc_metal1,cell_area_um2,8211.43
marlow_mcc_metal1,core_area_um2,25040.5
marlow_mcc_metal1,die_area_um2,25742.9
marlow_mcc_metal1,excepted_endpoints,1488
marlow_mcc_metal1,exceptions,14
marlow_mcc_metal1,hold_slack_ns,0.011109
marlow_mcc_metal1,max_delays_ns,1
marlow_mcc_metal1,period_ns,1.111
marlow_mcc_metal1,power_mw,69.6815
marlow_mcc_metal1,setup_slack_ns,0.174395
marlow_mcc_metal1,synth_cells,41281
marlow_mcc_metal1,timed_endpoints,50766
marlow_mcc_metal1,wire_length_um,441567
