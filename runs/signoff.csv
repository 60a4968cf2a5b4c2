name,figure,value
polydeuces,bench_class_a_lost,0
polydeuces,bench_isolation_time_ns,20642
polydeuces,bench_line_mbps_min,622.08
polydeuces,bench_wrap_ineligible_dropped,0
polydeuces,bench_wrap_time_ns,20583.9
polydeuces,cell_area_um2,731205
polydeuces,core_area_um2,5.21757e+06
polydeuces,core_power_mw,23.8057
polydeuces,die_area_um2,8.9162e+06
polydeuces,excepted_endpoints,36686
polydeuces,exceptions,11
polydeuces,hold_slack_ns,0.081472
polydeuces,max_delays_ns,48.51
polydeuces,period_ns,8.51
polydeuces,power_mw,77.0008
polydeuces,setup_slack_ns,0.310751
polydeuces,synth_cells,20741
polydeuces,timed_endpoints,54337
polydeuces,wire_length_um,3.37541e+06
rpr_span,bench_class_a_lost,0
rpr_span,bench_isolation_time_ns,20642
rpr_span,bench_line_mbps_min,622.08
rpr_span,bench_wrap_ineligible_dropped,0
rpr_span,bench_wrap_time_ns,20583.9
rpr_span,cell_area_um2,254963
rpr_span,core_area_um2,1.01001e+06
rpr_span,die_area_um2,1.026e+06
rpr_span,excepted_endpoints,4652
rpr_span,exceptions,3
rpr_span,hold_slack_ns,0.122105
rpr_span,period_ns,8.51
rpr_span,power_mw,4.71846
rpr_span,setup_slack_ns,0.115429
rpr_span,synth_cells,9187
rpr_span,timed_endpoints,13876
rpr_span,wire_length_um,1.29799e+06
