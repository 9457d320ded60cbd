name,figure,value
marlow_mcc,bench_cycles,19466
marlow_mcc,bench_events_per_cycle,1
marlow_mcc,bench_head_to_record_cycles,8
marlow_mcc,bench_workload_end_ns,20404.4
marlow_mcc,bench_workload_start_ns,1202.6
marlow_mcc,cell_area_um2,7879.88
marlow_mcc,core_area_um2,25040.5
marlow_mcc,die_area_um2,25742.9
marlow_mcc,excepted_endpoints,1464
marlow_mcc,exceptions,14
marlow_mcc,hold_slack_ns,0.007938
marlow_mcc,max_delays_ns,1
marlow_mcc,period_ns,1.111
marlow_mcc,power_mw,68.8874
marlow_mcc,setup_slack_ns,0.115382
marlow_mcc,synth_cells,42094
marlow_mcc,timed_endpoints,50350
marlow_mcc,wire_length_um,390560
marlow_mcc_eco1,bench_cycles,30491
marlow_mcc_eco1,bench_events_per_cycle,1
marlow_mcc_eco1,bench_halt_drain_fewest,0
marlow_mcc_eco1,bench_halt_drain_most,7
marlow_mcc_eco1,bench_halt_record_spacing_cycles,7
marlow_mcc_eco1,bench_halt_resume_ready_ns,43.2
marlow_mcc_eco1,bench_head_to_record_cycles,8
marlow_mcc_eco1,bench_workload_end_ns,32662
marlow_mcc_eco1,bench_workload_start_ns,13459.1
marlow_mcc_eco1,cell_area_um2,7883.86
marlow_mcc_eco1,core_area_um2,25040.5
marlow_mcc_eco1,die_area_um2,25742.9
marlow_mcc_eco1,excepted_endpoints,1476
marlow_mcc_eco1,exceptions,14
marlow_mcc_eco1,hold_slack_ns,0.007938
marlow_mcc_eco1,max_delays_ns,1
marlow_mcc_eco1,period_ns,1.111
marlow_mcc_eco1,power_mw,68.9033
marlow_mcc_eco1,setup_slack_ns,0.116106
marlow_mcc_eco1,synth_cells,40441
marlow_mcc_eco1,timed_endpoints,50378
marlow_mcc_eco1,wire_length_um,390993
