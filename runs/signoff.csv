name,figure,value
adak_dle,bench_late_rects_cycles,2923
adak_dle,bench_line_cycles,2034
adak_dle,bench_workload_end_ns,819240
adak_dle,bench_workload_start_ns,370180
adak_dle,cell_area_um2,921996
adak_dle,core_area_um2,4.74055e+06
adak_dle,die_area_um2,8.2876e+06
adak_dle,excepted_endpoints,3520
adak_dle,exceptions,15
adak_dle,hold_slack_ns,0.052168
adak_dle,max_delays_ns,70.392
adak_dle,period_ns,8.696
adak_dle,power_mw,68.2498
adak_dle,setup_slack_ns,0.170214
adak_dle,synth_cells,44034
adak_dle,timed_endpoints,59905
adak_dle,wire_length_um,3.87142e+06
adak_dle_rev13,bench_late_rects_cycles,2923
adak_dle_rev13,bench_line_cycles,2038
adak_dle_rev13,bench_workload_end_ns,819240
adak_dle_rev13,bench_workload_start_ns,370180
adak_dle_rev13,cell_area_um2,918349
adak_dle_rev13,core_area_um2,4.74055e+06
adak_dle_rev13,die_area_um2,8.2876e+06
adak_dle_rev13,excepted_endpoints,3500
adak_dle_rev13,exceptions,15
adak_dle_rev13,hold_slack_ns,0.053795
adak_dle_rev13,max_delays_ns,72.416
adak_dle_rev13,period_ns,9.708
adak_dle_rev13,power_mw,63.2429
adak_dle_rev13,setup_slack_ns,0.312877
adak_dle_rev13,synth_cells,44069
adak_dle_rev13,timed_endpoints,59730
adak_dle_rev13,wire_length_um,3.81105e+06
