name,figure,value
polydeuces,bench_class_a_lost,0
polydeuces,bench_isolation_time_ns,20541.5
polydeuces,bench_line_mbps_min,622.08
polydeuces,bench_wrap_ineligible_dropped,2
polydeuces,bench_wrap_time_ns,20483.4
polydeuces,cell_area_um2,713821
polydeuces,core_area_um2,5.21757e+06
polydeuces,die_area_um2,8.9162e+06
polydeuces,excepted_endpoints,36594
polydeuces,exceptions,11
polydeuces,hold_slack_ns,0.078636
polydeuces,max_delays_ns,48.51
polydeuces,period_ns,8.51
polydeuces,power_mw,105.094
polydeuces,setup_slack_ns,0.839889
polydeuces,synth_cells,24724
polydeuces,timed_endpoints,53095
polydeuces,wire_length_um,3.64609e+06
rpr_span,bench_class_a_lost,0
rpr_span,bench_isolation_time_ns,20541.5
rpr_span,bench_line_mbps_min,622.08
rpr_span,bench_wrap_ineligible_dropped,2
rpr_span,bench_wrap_time_ns,20483.4
rpr_span,cell_area_um2,254141
rpr_span,core_area_um2,1.01001e+06
rpr_span,die_area_um2,1.026e+06
rpr_span,excepted_endpoints,4644
rpr_span,exceptions,3
rpr_span,hold_slack_ns,0.082613
rpr_span,period_ns,8.51
rpr_span,power_mw,9.7222
rpr_span,setup_slack_ns,0.258163
rpr_span,synth_cells,8558
rpr_span,timed_endpoints,13773
rpr_span,wire_length_um,1.27766e+06
