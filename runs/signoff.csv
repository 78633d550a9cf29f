name,figure,value
bcjr_engine,bench_busy_end_ns,30473.1
bcjr_engine,bench_busy_start_ns,10432.9
bcjr_engine,bench_pass_cycles,4259
bcjr_engine,bench_pass_end_ns,20451.2
bcjr_engine,bench_pass_start_ns,15443.8
bcjr_engine,bench_pt_latency_cycles,2
bcjr_engine,bench_window_pass_cycles,4260.2
bcjr_engine,bench_window_steps_per_cycle,3.803
bcjr_engine,cell_area_um2,6655.83
bcjr_engine,core_area_um2,14041.6
bcjr_engine,die_area_um2,14562.7
bcjr_engine,excepted_endpoints,0
bcjr_engine,exceptions,6
bcjr_engine,hold_slack_ns,0.007107
bcjr_engine,period_ns,1.176
bcjr_engine,power_mw,47.9966
bcjr_engine,setup_slack_ns,0.012685
bcjr_engine,synth_cells,62595
bcjr_engine,timed_endpoints,19163
bcjr_engine,wire_length_um,321287
ilvaite_bcjr,bench_busy_end_ns,30473.1
ilvaite_bcjr,bench_busy_start_ns,10432.9
ilvaite_bcjr,bench_pass_cycles,4259
ilvaite_bcjr,bench_pass_end_ns,20451.2
ilvaite_bcjr,bench_pass_start_ns,15443.8
ilvaite_bcjr,bench_pt_latency_cycles,2
ilvaite_bcjr,bench_window_pass_cycles,4260.2
ilvaite_bcjr,bench_window_steps_per_cycle,3.803
ilvaite_bcjr,cell_area_um2,5815.17
ilvaite_bcjr,core_area_um2,95636.4
ilvaite_bcjr,die_area_um2,97014.6
ilvaite_bcjr,excepted_endpoints,4433
ilvaite_bcjr,exceptions,14
ilvaite_bcjr,hold_slack_ns,-2e-05
ilvaite_bcjr,max_delays_ns,12.176
ilvaite_bcjr,period_ns,1.176
ilvaite_bcjr,power_mw,260.079
ilvaite_bcjr,setup_slack_ns,0.032342
ilvaite_bcjr,synth_cells,29708
ilvaite_bcjr,timed_endpoints,36960
ilvaite_bcjr,wire_length_um,554103
