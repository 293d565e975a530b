name,figure,value
ecs,bench_backlogged_empty_strobes,4
ecs,bench_credit_interval_cycles,4
ecs,bench_credit_latency_cycles,5
ecs,bench_deep_stale_run_empty_strobes,2
ecs,bench_eligible_pair_deviation_credits,1
ecs,bench_equal_start_deviation_credits,0
ecs,bench_short_flows_empty_strobes,0
ecs,bench_stale_run_empty_strobes,0
ecs,bench_status_interval_cycles,4
ecs,bench_wf2q_deviation_credits,296
ecs,bench_wf2q_deviation_share,0.0247
ecs,cell_area_um2,14635.7
ecs,core_area_um2,48502.8
ecs,die_area_um2,48502.8
ecs,excepted_endpoints,72
ecs,exceptions,8
ecs,hold_slack_ns,0.012625
ecs,max_delays_ns,0.851
ecs,period_ns,0.851
ecs,power_mw,140.274
ecs,setup_slack_ns,0.025879
ecs,synth_cells,82054
ecs,timed_endpoints,70204
ecs,wire_length_um,809676
ecs_eco,bench_backlogged_empty_strobes,4
ecs_eco,bench_credit_interval_cycles,4
ecs_eco,bench_credit_latency_cycles,5
ecs_eco,bench_deep_stale_run_empty_strobes,2
ecs_eco,bench_eligible_pair_deviation_credits,1
ecs_eco,bench_equal_start_deviation_credits,0
ecs_eco,bench_short_flows_empty_strobes,0
ecs_eco,bench_stale_run_empty_strobes,0
ecs_eco,bench_status_interval_cycles,4
ecs_eco,bench_wf2q_deviation_credits,296
ecs_eco,bench_wf2q_deviation_share,0.0247
ecs_eco,cell_area_um2,14832.1
ecs_eco,core_area_um2,48502.8
ecs_eco,die_area_um2,48502.8
ecs_eco,excepted_endpoints,72
ecs_eco,exceptions,8
ecs_eco,hold_slack_ns,0.009428
ecs_eco,max_delays_ns,0.851
ecs_eco,period_ns,0.851
ecs_eco,power_mw,140.543
ecs_eco,setup_slack_ns,0.00683
ecs_eco,synth_cells,90358
ecs_eco,timed_endpoints,70508
ecs_eco,wire_length_um,833449
ecs_slice,bench_backlogged_empty_strobes,9
ecs_slice,bench_credit_interval_cycles,4.001
ecs_slice,bench_credit_latency_cycles,5
ecs_slice,bench_deep_stale_run_empty_strobes,2
ecs_slice,bench_eligible_pair_deviation_credits,1
ecs_slice,bench_equal_start_deviation_credits,0
ecs_slice,bench_short_flows_empty_strobes,0
ecs_slice,bench_stale_run_empty_strobes,0
ecs_slice,bench_status_interval_cycles,4
ecs_slice,bench_wf2q_deviation_credits,470
ecs_slice,bench_wf2q_deviation_share,0.0196
ecs_slice,cell_area_um2,7261.42
ecs_slice,core_area_um2,21870
ecs_slice,die_area_um2,21870
ecs_slice,excepted_endpoints,16
ecs_slice,exceptions,4
ecs_slice,hold_slack_ns,0.013499
ecs_slice,period_ns,0.851
ecs_slice,power_mw,68.2995
ecs_slice,setup_slack_ns,0.016492
ecs_slice,synth_cells,41469
ecs_slice,timed_endpoints,34702
ecs_slice,wire_length_um,367420
ecs_x4,bench_backlogged_empty_strobes,9
ecs_x4,bench_credit_interval_cycles,4.001
ecs_x4,bench_credit_latency_cycles,5
ecs_x4,bench_deep_stale_run_empty_strobes,2
ecs_x4,bench_eligible_pair_deviation_credits,1
ecs_x4,bench_equal_start_deviation_credits,0
ecs_x4,bench_short_flows_empty_strobes,0
ecs_x4,bench_stale_run_empty_strobes,0
ecs_x4,bench_status_interval_cycles,4
ecs_x4,bench_wf2q_deviation_credits,470
ecs_x4,bench_wf2q_deviation_share,0.0196
ecs_x4,cell_area_um2,393.82
ecs_x4,core_area_um2,181969
ecs_x4,die_area_um2,181969
ecs_x4,excepted_endpoints,44
ecs_x4,exceptions,8
ecs_x4,hold_slack_ns,0.013131
ecs_x4,max_delays_ns,0.851
ecs_x4,period_ns,0.851
ecs_x4,setup_slack_ns,0.033701
ecs_x4,synth_cells,1365
ecs_x4,timed_endpoints,2384
ecs_x4,wire_length_um,119549
