name,figure,value
rfc_pair,bench_error_latency_cycles,3
rfc_pair,bench_loop_residual_ms,57.9
rfc_pair,bench_loop_residual_peak,21
rfc_pair,bench_loop_settle_samples,2560
rfc_pair,bench_pair_samples_per_cycle,1
rfc_pair,bench_sample_latency_cycles,11
rfc_pair,cell_area_um2,1775.04
rfc_pair,core_area_um2,3887.26
rfc_pair,die_area_um2,4023.61
rfc_pair,excepted_endpoints,328
rfc_pair,exceptions,10
rfc_pair,hold_slack_ns,0.006617
rfc_pair,max_delays_ns,1
rfc_pair,period_ns,1
rfc_pair,power_mw,17.4784
rfc_pair,setup_slack_ns,0.051595
rfc_pair,synth_cells,10326
rfc_pair,timed_endpoints,7705
rfc_pair,wire_length_um,53753
rfc_pair_1100,bench_error_latency_cycles,3
rfc_pair_1100,bench_loop_residual_ms,55.8
rfc_pair_1100,bench_loop_residual_peak,20
rfc_pair_1100,bench_loop_settle_samples,2816
rfc_pair_1100,bench_pair_samples_per_cycle,1
rfc_pair_1100,bench_sample_latency_cycles,11
rfc_pair_1100,cell_area_um2,1788.79
rfc_pair_1100,core_area_um2,3887.26
rfc_pair_1100,die_area_um2,4023.61
rfc_pair_1100,excepted_endpoints,328
rfc_pair_1100,exceptions,10
rfc_pair_1100,hold_slack_ns,0.006164
rfc_pair_1100,max_delays_ns,0.909
rfc_pair_1100,period_ns,0.909
rfc_pair_1100,power_mw,19.3072
rfc_pair_1100,setup_slack_ns,0.047817
rfc_pair_1100,synth_cells,10770
rfc_pair_1100,timed_endpoints,7709
rfc_pair_1100,wire_length_um,53805.8
rfc_pair_eco1,bench_error_latency_cycles,3
rfc_pair_eco1,bench_loop_residual_ms,57.9
rfc_pair_eco1,bench_loop_residual_peak,21
rfc_pair_eco1,bench_loop_settle_samples,2560
rfc_pair_eco1,bench_pair_samples_per_cycle,1
rfc_pair_eco1,bench_sample_latency_cycles,11
rfc_pair_eco1,cell_area_um2,1776.25
rfc_pair_eco1,core_area_um2,3887.26
rfc_pair_eco1,die_area_um2,4023.61
rfc_pair_eco1,excepted_endpoints,328
rfc_pair_eco1,exceptions,10
rfc_pair_eco1,hold_slack_ns,0.006617
rfc_pair_eco1,max_delays_ns,1
rfc_pair_eco1,period_ns,1
rfc_pair_eco1,power_mw,17.4856
rfc_pair_eco1,setup_slack_ns,0.051595
rfc_pair_eco1,synth_cells,10294
rfc_pair_eco1,timed_endpoints,7709
rfc_pair_eco1,wire_length_um,54257.4
rfc_pair_eco2,bench_error_latency_cycles,3
rfc_pair_eco2,bench_loop_residual_ms,55.8
rfc_pair_eco2,bench_loop_residual_peak,20
rfc_pair_eco2,bench_loop_settle_samples,2816
rfc_pair_eco2,bench_pair_samples_per_cycle,1
rfc_pair_eco2,bench_sample_latency_cycles,11
rfc_pair_eco2,cell_area_um2,1835.49
rfc_pair_eco2,core_area_um2,3887.26
rfc_pair_eco2,die_area_um2,4023.61
rfc_pair_eco2,excepted_endpoints,328
rfc_pair_eco2,exceptions,10
rfc_pair_eco2,hold_slack_ns,0.005901
rfc_pair_eco2,max_delays_ns,0.909
rfc_pair_eco2,period_ns,0.909
rfc_pair_eco2,power_mw,19.3754
rfc_pair_eco2,setup_slack_ns,0.04364
rfc_pair_eco2,synth_cells,10671
rfc_pair_eco2,timed_endpoints,7767
rfc_pair_eco2,wire_length_um,54525.9
rfc_pair_lp,bench_error_latency_cycles,3
rfc_pair_lp,bench_loop_residual_ms,55.8
rfc_pair_lp,bench_loop_residual_peak,20
rfc_pair_lp,bench_loop_settle_samples,2816
rfc_pair_lp,bench_pair_samples_per_cycle,1
rfc_pair_lp,bench_sample_latency_cycles,11
rfc_pair_lp,cell_area_um2,1812.24
rfc_pair_lp,core_area_um2,3887.26
rfc_pair_lp,die_area_um2,4023.61
rfc_pair_lp,excepted_endpoints,328
rfc_pair_lp,exceptions,10
rfc_pair_lp,hold_slack_ns,0.00562
rfc_pair_lp,max_delays_ns,0.909
rfc_pair_lp,period_ns,0.909
rfc_pair_lp,power_mw,14.4472
rfc_pair_lp,setup_slack_ns,0.039202
rfc_pair_lp,synth_cells,9967
rfc_pair_lp,timed_endpoints,7805
rfc_pair_lp,wire_length_um,60350.7
rfc_pair_spare,bench_error_latency_cycles,3
rfc_pair_spare,bench_loop_residual_ms,55.8
rfc_pair_spare,bench_loop_residual_peak,20
rfc_pair_spare,bench_loop_settle_samples,2816
rfc_pair_spare,bench_pair_samples_per_cycle,1
rfc_pair_spare,bench_sample_latency_cycles,11
rfc_pair_spare,cell_area_um2,1835.49
rfc_pair_spare,core_area_um2,3887.26
rfc_pair_spare,die_area_um2,4023.61
rfc_pair_spare,excepted_endpoints,328
rfc_pair_spare,exceptions,10
rfc_pair_spare,hold_slack_ns,0.005901
rfc_pair_spare,max_delays_ns,0.909
rfc_pair_spare,period_ns,0.909
rfc_pair_spare,power_mw,19.3754
rfc_pair_spare,setup_slack_ns,0.04364
rfc_pair_spare,synth_cells,10770
rfc_pair_spare,timed_endpoints,7765
rfc_pair_spare,wire_length_um,54494.8
rfc_top,bench_error_latency_cycles,3
rfc_top,bench_loop_residual_ms,57.9
rfc_top,bench_loop_residual_peak,21
rfc_top,bench_loop_settle_samples,2560
rfc_top,bench_pair_samples_per_cycle,1
rfc_top,bench_sample_latency_cycles,11
rfc_top,cell_area_um2,1034.84
rfc_top,core_area_um2,31793.7
rfc_top,die_area_um2,31931.4
rfc_top,excepted_endpoints,384
rfc_top,exceptions,13
rfc_top,hold_slack_ns,0.005495
rfc_top,max_delays_ns,1
rfc_top,period_ns,1
rfc_top,power_mw,79.2622
rfc_top,setup_slack_ns,0.038436
rfc_top,synth_cells,5752
rfc_top,timed_endpoints,5889
rfc_top,wire_length_um,70408.8
rfc_top_1100,bench_error_latency_cycles,3
rfc_top_1100,bench_loop_residual_ms,55.8
rfc_top_1100,bench_loop_residual_peak,20
rfc_top_1100,bench_loop_settle_samples,2816
rfc_top_1100,bench_pair_samples_per_cycle,1
rfc_top_1100,bench_sample_latency_cycles,11
rfc_top_1100,cell_area_um2,1035.88
rfc_top_1100,core_area_um2,31793.7
rfc_top_1100,die_area_um2,31931.4
rfc_top_1100,excepted_endpoints,384
rfc_top_1100,exceptions,13
rfc_top_1100,hold_slack_ns,0.006492
rfc_top_1100,max_delays_ns,1.909
rfc_top_1100,period_ns,0.909
rfc_top_1100,power_mw,86.8045
rfc_top_1100,setup_slack_ns,0.028978
rfc_top_1100,synth_cells,5595
rfc_top_1100,timed_endpoints,5889
rfc_top_1100,wire_length_um,70571.8
rfc_top_eco1,bench_error_latency_cycles,3
rfc_top_eco1,bench_loop_residual_ms,57.9
rfc_top_eco1,bench_loop_residual_peak,21
rfc_top_eco1,bench_loop_settle_samples,2560
rfc_top_eco1,bench_pair_samples_per_cycle,1
rfc_top_eco1,bench_sample_latency_cycles,11
rfc_top_eco1,cell_area_um2,1034.84
rfc_top_eco1,core_area_um2,31793.7
rfc_top_eco1,die_area_um2,31931.4
rfc_top_eco1,excepted_endpoints,384
rfc_top_eco1,exceptions,13
rfc_top_eco1,hold_slack_ns,0.005495
rfc_top_eco1,max_delays_ns,1
rfc_top_eco1,period_ns,1
rfc_top_eco1,power_mw,79.2912
rfc_top_eco1,setup_slack_ns,0.038436
rfc_top_eco1,synth_cells,5752
rfc_top_eco1,timed_endpoints,5889
rfc_top_eco1,wire_length_um,70408.8
rfc_top_eco2,bench_error_latency_cycles,3
rfc_top_eco2,bench_loop_residual_ms,55.8
rfc_top_eco2,bench_loop_residual_peak,20
rfc_top_eco2,bench_loop_settle_samples,2816
rfc_top_eco2,bench_pair_samples_per_cycle,1
rfc_top_eco2,bench_sample_latency_cycles,11
rfc_top_eco2,cell_area_um2,1086.88
rfc_top_eco2,core_area_um2,31793.7
rfc_top_eco2,die_area_um2,31931.4
rfc_top_eco2,excepted_endpoints,384
rfc_top_eco2,exceptions,13
rfc_top_eco2,hold_slack_ns,0.007278
rfc_top_eco2,max_delays_ns,1.909
rfc_top_eco2,period_ns,0.909
rfc_top_eco2,power_mw,87.397
rfc_top_eco2,setup_slack_ns,0.016862
rfc_top_eco2,synth_cells,5660
rfc_top_eco2,timed_endpoints,5935
rfc_top_eco2,wire_length_um,71682
rfc_top_lp,bench_error_latency_cycles,3
rfc_top_lp,bench_loop_residual_ms,55.8
rfc_top_lp,bench_loop_residual_peak,20
rfc_top_lp,bench_loop_settle_samples,2816
rfc_top_lp,bench_pair_samples_per_cycle,1
rfc_top_lp,bench_sample_latency_cycles,11
rfc_top_lp,cell_area_um2,1112.56
rfc_top_lp,core_area_um2,31793.7
rfc_top_lp,die_area_um2,31931.4
rfc_top_lp,excepted_endpoints,384
rfc_top_lp,exceptions,13
rfc_top_lp,hold_slack_ns,0.007495
rfc_top_lp,max_delays_ns,1.909
rfc_top_lp,period_ns,0.909
rfc_top_lp,power_mw,67.8997
rfc_top_lp,setup_slack_ns,0.015375
rfc_top_lp,synth_cells,5601
rfc_top_lp,timed_endpoints,5937
rfc_top_lp,wire_length_um,72090
rfc_top_spare,bench_error_latency_cycles,3
rfc_top_spare,bench_loop_residual_ms,55.8
rfc_top_spare,bench_loop_residual_peak,20
rfc_top_spare,bench_loop_settle_samples,2816
rfc_top_spare,bench_pair_samples_per_cycle,1
rfc_top_spare,bench_sample_latency_cycles,11
rfc_top_spare,cell_area_um2,1086.88
rfc_top_spare,core_area_um2,31793.7
rfc_top_spare,die_area_um2,31931.4
rfc_top_spare,excepted_endpoints,384
rfc_top_spare,exceptions,13
rfc_top_spare,hold_slack_ns,0.007276
rfc_top_spare,max_delays_ns,1.909
rfc_top_spare,period_ns,0.909
rfc_top_spare,power_mw,87.3967
rfc_top_spare,setup_slack_ns,0.030628
rfc_top_spare,synth_cells,5597
rfc_top_spare,timed_endpoints,5933
rfc_top_spare,wire_length_um,71481.5
