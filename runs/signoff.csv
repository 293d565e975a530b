name,figure,value
ecs,bench_credit_interval_cycles,4
ecs,bench_credit_latency_cycles,5
ecs,bench_deep_stale_run_empty_strobes,2
ecs,bench_eligible_pair_deviation_credits,1
ecs,bench_equal_start_deviation_credits,250
ecs,bench_short_flows_empty_strobes,250
ecs,bench_stale_run_empty_strobes,0
ecs,bench_status_interval_cycles,4
ecs,bench_wf2q_deviation_credits,475
ecs,cell_area_um2,13029.2
ecs,core_area_um2,48502.8
ecs,die_area_um2,48502.8
ecs,excepted_endpoints,72
ecs,exceptions,8
ecs,hold_slack_ns,0.010922
ecs,max_delays_ns,0.851
ecs,period_ns,0.851
ecs,power_mw,135.944
ecs,setup_slack_ns,0.033286
ecs,synth_cells,74739
ecs,timed_endpoints,61612
ecs,wire_length_um,654829
