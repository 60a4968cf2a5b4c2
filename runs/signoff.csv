name,figure,value
polydeuces,bench_class_a_lost,0
polydeuces,bench_isolation_time_ns,20443.1
polydeuces,bench_line_mbps_min,622.08
polydeuces,bench_wrap_ineligible_dropped,2
polydeuces,bench_wrap_time_ns,20054.8
polydeuces,cell_area_um2,711729
polydeuces,core_area_um2,5.21757e+06
polydeuces,die_area_um2,8.9162e+06
polydeuces,excepted_endpoints,36600
polydeuces,exceptions,11
polydeuces,hold_slack_ns,0.123447
polydeuces,max_delays_ns,48.51
polydeuces,period_ns,8.51
polydeuces,power_mw,104.926
polydeuces,setup_slack_ns,0.842091
polydeuces,synth_cells,24631
polydeuces,timed_endpoints,53098
polydeuces,wire_length_um,3.43968e+06
rpr_span,bench_class_a_lost,0
rpr_span,bench_isolation_time_ns,20443.1
rpr_span,bench_line_mbps_min,622.08
rpr_span,bench_wrap_ineligible_dropped,2
rpr_span,bench_wrap_time_ns,20054.8
rpr_span,cell_area_um2,251102
rpr_span,core_area_um2,1.01001e+06
rpr_span,die_area_um2,1.026e+06
rpr_span,excepted_endpoints,4644
rpr_span,exceptions,3
rpr_span,hold_slack_ns,0.122979
rpr_span,period_ns,8.51
rpr_span,power_mw,9.34295
rpr_span,setup_slack_ns,0.257135
rpr_span,synth_cells,8558
rpr_span,timed_endpoints,13773
rpr_span,wire_length_um,1.25266e+06
