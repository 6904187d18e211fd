name,figure,value
snc_router,bench_hover_requests_per_cycle,1.821
snc_router,bench_hover_requests_per_cycle_bank_conflict_rate,0.126
snc_router,bench_hover_requests_per_cycle_refusal_rate,0.089
snc_router,bench_quarter_requests_per_cycle,0.521
snc_router,bench_quarter_requests_per_cycle_bank_conflict_rate,0
snc_router,bench_quarter_requests_per_cycle_refusal_rate,0.002
snc_router,bench_requests_per_cycle,1.81
snc_router,bench_requests_per_cycle_bank_conflict_rate,0.126
snc_router,bench_requests_per_cycle_refusal_rate,0.095
snc_router,bench_steady_end_ns,8959.5
snc_router,bench_steady_start_ns,5959.5
snc_router,bench_uncontended_latency_cycles,8
snc_router,bench_update_share,0.12
snc_router,bench_walk_bound_cycles,15634
snc_router,bench_walk_cycles,9698
snc_router,bench_walk_requests_per_cycle,1.719
snc_router,cell_area_um2,6619.64
snc_router,core_area_um2,23178.7
snc_router,die_area_um2,23854.7
snc_router,excepted_endpoints,2312
snc_router,exceptions,10
snc_router,hold_slack_ns,0.010421
snc_router,max_delays_ns,1
snc_router,period_ns,1
snc_router,power_mw,47.8141
snc_router,setup_slack_ns,0.04575
snc_router,synth_cells,36345
snc_router,timed_endpoints,37161
snc_router,wire_length_um,429989
snc_router_b10,bench_hover_requests_per_cycle,1.847
snc_router_b10,bench_hover_requests_per_cycle_bank_conflict_rate,0.102
snc_router_b10,bench_hover_requests_per_cycle_refusal_rate,0.077
snc_router_b10,bench_quarter_requests_per_cycle,0.5
snc_router_b10,bench_quarter_requests_per_cycle_bank_conflict_rate,0
snc_router_b10,bench_quarter_requests_per_cycle_refusal_rate,0.002
snc_router_b10,bench_requests_per_cycle,1.862
snc_router_b10,bench_requests_per_cycle_bank_conflict_rate,0.097
snc_router_b10,bench_requests_per_cycle_refusal_rate,0.069
snc_router_b10,bench_steady_end_ns,8959.5
snc_router_b10,bench_steady_start_ns,5959.5
snc_router_b10,bench_uncontended_latency_cycles,8
snc_router_b10,bench_update_share,0.12
snc_router_b10,bench_walk_bound_cycles,13535
snc_router_b10,bench_walk_cycles,4472
snc_router_b10,bench_walk_requests_per_cycle,1.727
snc_router_b10,cell_area_um2,7412.09
snc_router_b10,core_area_um2,26901.8
snc_router_b10,die_area_um2,27629.7
snc_router_b10,excepted_endpoints,2506
snc_router_b10,exceptions,10
snc_router_b10,hold_slack_ns,0.014831
snc_router_b10,max_delays_ns,1
snc_router_b10,period_ns,1
snc_router_b10,power_mw,54.4508
snc_router_b10,setup_slack_ns,0.04728
snc_router_b10,synth_cells,40151
snc_router_b10,timed_endpoints,41118
snc_router_b10,wire_length_um,510221
snc_router_eco1,bench_hover_requests_per_cycle,1.821
snc_router_eco1,bench_hover_requests_per_cycle_bank_conflict_rate,0.126
snc_router_eco1,bench_hover_requests_per_cycle_refusal_rate,0.089
snc_router_eco1,bench_quarter_requests_per_cycle,0.521
snc_router_eco1,bench_quarter_requests_per_cycle_bank_conflict_rate,0
snc_router_eco1,bench_quarter_requests_per_cycle_refusal_rate,0.002
snc_router_eco1,bench_requests_per_cycle,1.81
snc_router_eco1,bench_requests_per_cycle_bank_conflict_rate,0.126
snc_router_eco1,bench_requests_per_cycle_refusal_rate,0.095
snc_router_eco1,bench_steady_end_ns,8959.5
snc_router_eco1,bench_steady_start_ns,5959.5
snc_router_eco1,bench_uncontended_latency_cycles,8
snc_router_eco1,bench_update_share,0.12
snc_router_eco1,bench_walk_bound_cycles,15634
snc_router_eco1,bench_walk_cycles,9698
snc_router_eco1,bench_walk_requests_per_cycle,1.719
snc_router_eco1,cell_area_um2,6666.41
snc_router_eco1,core_area_um2,23178.7
snc_router_eco1,die_area_um2,23854.7
snc_router_eco1,excepted_endpoints,2366
snc_router_eco1,exceptions,10
snc_router_eco1,hold_slack_ns,0.010422
snc_router_eco1,max_delays_ns,1
snc_router_eco1,period_ns,1
snc_router_eco1,power_mw,47.8624
snc_router_eco1,setup_slack_ns,0.045688
snc_router_eco1,synth_cells,36437
snc_router_eco1,timed_endpoints,37271
snc_router_eco1,wire_length_um,435707
snc_router_eco2,bench_hover_requests_per_cycle,1.821
snc_router_eco2,bench_hover_requests_per_cycle_bank_conflict_rate,0.126
snc_router_eco2,bench_hover_requests_per_cycle_refusal_rate,0.089
snc_router_eco2,bench_quarter_requests_per_cycle,0.521
snc_router_eco2,bench_quarter_requests_per_cycle_bank_conflict_rate,0
snc_router_eco2,bench_quarter_requests_per_cycle_refusal_rate,0.002
snc_router_eco2,bench_requests_per_cycle,1.81
snc_router_eco2,bench_requests_per_cycle_bank_conflict_rate,0.126
snc_router_eco2,bench_requests_per_cycle_refusal_rate,0.095
snc_router_eco2,bench_steady_end_ns,8959.5
snc_router_eco2,bench_steady_start_ns,5959.5
snc_router_eco2,bench_uncontended_latency_cycles,8
snc_router_eco2,bench_update_share,0.12
snc_router_eco2,bench_walk_bound_cycles,15634
snc_router_eco2,bench_walk_cycles,9698
snc_router_eco2,bench_walk_requests_per_cycle,1.719
snc_router_eco2,cell_area_um2,6695.73
snc_router_eco2,core_area_um2,23178.7
snc_router_eco2,die_area_um2,23854.7
snc_router_eco2,excepted_endpoints,2406
snc_router_eco2,exceptions,10
snc_router_eco2,hold_slack_ns,0.010422
snc_router_eco2,max_delays_ns,1
snc_router_eco2,period_ns,1
snc_router_eco2,power_mw,47.9764
snc_router_eco2,setup_slack_ns,0.036932
snc_router_eco2,synth_cells,37295
snc_router_eco2,timed_endpoints,37351
snc_router_eco2,wire_length_um,447199
snc_router_r14,bench_hover_requests_per_cycle,1.801
snc_router_r14,bench_hover_requests_per_cycle_bank_conflict_rate,0.14
snc_router_r14,bench_hover_requests_per_cycle_refusal_rate,0.1
snc_router_r14,bench_quarter_requests_per_cycle,0.521
snc_router_r14,bench_quarter_requests_per_cycle_bank_conflict_rate,0
snc_router_r14,bench_quarter_requests_per_cycle_refusal_rate,0.002
snc_router_r14,bench_requests_per_cycle,1.81
snc_router_r14,bench_requests_per_cycle_bank_conflict_rate,0.126
snc_router_r14,bench_requests_per_cycle_refusal_rate,0.095
snc_router_r14,bench_steady_end_ns,8959.5
snc_router_r14,bench_steady_start_ns,5959.5
snc_router_r14,bench_uncontended_latency_cycles,8
snc_router_r14,bench_update_share,0.12
snc_router_r14,bench_walk_bound_cycles,13020
snc_router_r14,bench_walk_cycles,4473
snc_router_r14,bench_walk_requests_per_cycle,1.702
snc_router_r14,cell_area_um2,6690
snc_router_r14,core_area_um2,23178.7
snc_router_r14,die_area_um2,23854.7
snc_router_r14,excepted_endpoints,2408
snc_router_r14,exceptions,10
snc_router_r14,hold_slack_ns,0.014064
snc_router_r14,max_delays_ns,1
snc_router_r14,period_ns,1
snc_router_r14,power_mw,48.0462
snc_router_r14,setup_slack_ns,0.042841
snc_router_r14,synth_cells,36615
snc_router_r14,timed_endpoints,37328
snc_router_r14,wire_length_um,435304
