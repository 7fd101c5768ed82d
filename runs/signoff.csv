name,figure,value
adak_dle,bench_late_rects_cycles,2923
adak_dle,bench_line_cycles,2032
adak_dle,bench_workload_end_ns,819240
adak_dle,bench_workload_start_ns,370180
adak_dle,cell_area_um2,1.14446e+06
adak_dle,core_area_um2,5.14382e+06
adak_dle,die_area_um2,8.81817e+06
adak_dle,excepted_endpoints,4254
adak_dle,exceptions,15
adak_dle,hold_slack_ns,0.033826
adak_dle,max_delays_ns,72.416
adak_dle,period_ns,9.708
adak_dle,power_mw,79.1435
adak_dle,setup_slack_ns,0.144906
adak_dle,synth_cells,52507
adak_dle,timed_endpoints,76688
adak_dle,wire_length_um,4.45293e+06
