name,figure,value
polydeuces,bench_class_a_lost,0
polydeuces,bench_isolation_time_ns,20082.2
polydeuces,bench_line_mbps_min,622.08
polydeuces,bench_wrap_ineligible_dropped,0
polydeuces,bench_wrap_time_ns,20059
polydeuces,cell_area_um2,706406
polydeuces,core_area_um2,5.21757e+06
polydeuces,die_area_um2,8.9162e+06
polydeuces,excepted_endpoints,36588
polydeuces,exceptions,11
polydeuces,hold_slack_ns,0.084985
polydeuces,max_delays_ns,48.51
polydeuces,period_ns,8.51
polydeuces,power_mw,107.866
polydeuces,setup_slack_ns,0.632935
polydeuces,synth_cells,24538
polydeuces,timed_endpoints,53074
polydeuces,wire_length_um,3.58893e+06
rpr_span,bench_class_a_lost,0
rpr_span,bench_line_mbps_min,622.08
rpr_span,bench_wrap_ineligible_dropped,1
rpr_span,cell_area_um2,250371
rpr_span,core_area_um2,1.01001e+06
rpr_span,die_area_um2,1.026e+06
rpr_span,excepted_endpoints,4642
rpr_span,exceptions,3
rpr_span,hold_slack_ns,0.125676
rpr_span,period_ns,8.51
rpr_span,power_mw,9.80178
rpr_span,setup_slack_ns,0.13004
rpr_span,synth_cells,8628
rpr_span,timed_endpoints,13766
rpr_span,wire_length_um,1.29669e+06
