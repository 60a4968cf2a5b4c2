name,figure,value
polydeuces,bench_class_a_lost,0
polydeuces,bench_isolation_time_ns,20541.5
polydeuces,bench_line_mbps_min,622.08
polydeuces,bench_wrap_ineligible_dropped,2
polydeuces,bench_wrap_time_ns,20483.4
polydeuces,cell_area_um2,724379
polydeuces,core_area_um2,5.21757e+06
polydeuces,core_power_mw,23.2046
polydeuces,die_area_um2,8.9162e+06
polydeuces,excepted_endpoints,36636
polydeuces,exceptions,11
polydeuces,hold_slack_ns,0.086254
polydeuces,max_delays_ns,48.51
polydeuces,period_ns,8.51
polydeuces,power_mw,76.5586
polydeuces,setup_slack_ns,0.734032
polydeuces,synth_cells,20765
polydeuces,timed_endpoints,54283
polydeuces,wire_length_um,4.14352e+06
rpr_span,bench_class_a_lost,0
rpr_span,bench_isolation_time_ns,20541.5
rpr_span,bench_line_mbps_min,622.08
rpr_span,bench_wrap_ineligible_dropped,2
rpr_span,bench_wrap_time_ns,20483.4
rpr_span,cell_area_um2,254738
rpr_span,core_area_um2,1.01001e+06
rpr_span,die_area_um2,1.026e+06
rpr_span,excepted_endpoints,4652
rpr_span,exceptions,3
rpr_span,hold_slack_ns,0.10542
rpr_span,period_ns,8.51
rpr_span,power_mw,4.51663
rpr_span,setup_slack_ns,0.040419
rpr_span,synth_cells,9048
rpr_span,timed_endpoints,13876
rpr_span,wire_length_um,1.28201e+06
