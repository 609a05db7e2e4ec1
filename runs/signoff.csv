name,figure,value
gauley_sch,bench_cycles,19052
gauley_sch,bench_mc_heads_per_slot,16
gauley_sch,bench_mc_heads_per_slot_model,16
gauley_sch,bench_rewrite_ready_low_pct_quiet,1.72
gauley_sch,bench_rewrite_ready_low_pct_writes,3.08
gauley_sch,bench_ring_live_max,253
gauley_sch,bench_sched_latency_cycles,21
gauley_sch,bench_starvation_wait_slots,4
gauley_sch,bench_uc90_carried_pct,100.1
gauley_sch,cell_area_um2,17751.7
gauley_sch,core_area_um2,49380.7
gauley_sch,die_area_um2,53374.5
gauley_sch,excepted_endpoints,4
gauley_sch,exceptions,6
gauley_sch,hold_slack_ns,0.004439
gauley_sch,max_delays_ns,1.25
gauley_sch,period_ns,1.25
gauley_sch,power_mw,109.228
gauley_sch,setup_slack_ns,0.143037
gauley_sch,synth_cells,125297
gauley_sch,timed_endpoints,76988
gauley_sch,wire_length_um,1.03067e+06
gauley_sch-offer_off,bench_cycles,19052
gauley_sch-offer_off,bench_mc_heads_per_slot,16
gauley_sch-offer_off,bench_mc_heads_per_slot_model,16
gauley_sch-offer_off,bench_offoff_sched_latency_cycles,21
gauley_sch-offer_off,bench_offoff_uc90_carried_pct,100.13
gauley_sch-offer_off,bench_rewrite_ready_low_pct_quiet,1.72
gauley_sch-offer_off,bench_rewrite_ready_low_pct_writes,3.08
gauley_sch-offer_off,bench_ring_live_max,253
gauley_sch-offer_off,bench_sched_latency_cycles,21
gauley_sch-offer_off,bench_starvation_wait_slots,4
gauley_sch-offer_off,bench_uc90_carried_pct,100.1
gauley_sch-offer_off,cell_area_um2,17760.4
gauley_sch-offer_off,core_area_um2,49380.7
gauley_sch-offer_off,die_area_um2,53374.5
gauley_sch-offer_off,excepted_endpoints,4
gauley_sch-offer_off,exceptions,6
gauley_sch-offer_off,hold_slack_ns,0.003767
gauley_sch-offer_off,max_delays_ns,1.25
gauley_sch-offer_off,period_ns,1.25
gauley_sch-offer_off,power_mw,109.239
gauley_sch-offer_off,setup_slack_ns,0.143126
gauley_sch-offer_off,synth_cells,125699
gauley_sch-offer_off,timed_endpoints,76996
gauley_sch-offer_off,wire_length_um,1.03173e+06
gauley_sch-release_1_2,bench_cycles,19052
gauley_sch-release_1_2,bench_mc_heads_per_slot,16
gauley_sch-release_1_2,bench_mc_heads_per_slot_model,16
gauley_sch-release_1_2,bench_offoff_sched_latency_cycles,21
gauley_sch-release_1_2,bench_offoff_uc90_carried_pct,100.13
gauley_sch-release_1_2,bench_rewrite_ready_low_pct_quiet,1.72
gauley_sch-release_1_2,bench_rewrite_ready_low_pct_writes,3.08
gauley_sch-release_1_2,bench_ring_live_max,253
gauley_sch-release_1_2,bench_sched_latency_cycles,21
gauley_sch-release_1_2,bench_starvation_wait_slots,4
gauley_sch-release_1_2,bench_uc90_carried_pct,100.1
gauley_sch-release_1_2,cell_area_um2,17762.3
gauley_sch-release_1_2,core_area_um2,49380.7
gauley_sch-release_1_2,die_area_um2,53374.5
gauley_sch-release_1_2,excepted_endpoints,4
gauley_sch-release_1_2,exceptions,5
gauley_sch-release_1_2,hold_slack_ns,0.002656
gauley_sch-release_1_2,max_delays_ns,1.25
gauley_sch-release_1_2,period_ns,1.25
gauley_sch-release_1_2,power_mw,109.24
gauley_sch-release_1_2,setup_slack_ns,0.143066
gauley_sch-release_1_2,synth_cells,124937
gauley_sch-release_1_2,timed_endpoints,95717
gauley_sch-release_1_2,wire_length_um,1.03239e+06
gauley_sch-release_1_3,bench_cycles,19052
gauley_sch-release_1_3,bench_mc_heads_per_slot,16
gauley_sch-release_1_3,bench_mc_heads_per_slot_model,16
gauley_sch-release_1_3,bench_offoff_sched_latency_cycles,21
gauley_sch-release_1_3,bench_offoff_uc90_carried_pct,100.13
gauley_sch-release_1_3,bench_rewrite_ready_low_pct_quiet,1.72
gauley_sch-release_1_3,bench_rewrite_ready_low_pct_writes,3.08
gauley_sch-release_1_3,bench_ring_live_max,253
gauley_sch-release_1_3,bench_sched_latency_cycles,21
gauley_sch-release_1_3,bench_starvation_wait_slots,4
gauley_sch-release_1_3,bench_uc90_carried_pct,100.1
gauley_sch-release_1_3,cell_area_um2,17762.3
gauley_sch-release_1_3,core_area_um2,49380.7
gauley_sch-release_1_3,die_area_um2,53374.5
gauley_sch-release_1_3,excepted_endpoints,4
gauley_sch-release_1_3,exceptions,5
gauley_sch-release_1_3,hold_slack_ns,0.002656
gauley_sch-release_1_3,max_delays_ns,1.25
gauley_sch-release_1_3,period_ns,1.25
gauley_sch-release_1_3,power_mw,109.603
gauley_sch-release_1_3,setup_slack_ns,0.143066
gauley_sch-release_1_3,synth_cells,124401
gauley_sch-release_1_3,timed_endpoints,95717
gauley_sch-release_1_3,wire_length_um,1.03239e+06
