set stage cts
set previous_stage 3_place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# A buffer at every port. buffer_ports leaves out inputs under case analysis, so test_mode gets its own.
set_opt_config -keep_port_buffers 1
buffer_ports
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered
detailed_placement

# clock tree
estimate_parasitics -placement
build_clock_tree $cts_cluster_size $cts_max_skew

# Port delays move to the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
foreach mode $timed_modes {
  set sdc_mode $mode
  set_mode $mode
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
}
set_mode func
set sdc_mode func

# repair behind the tree, at both corners and in both modes
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# reports
report_stage $out/4_cts $scenes
report_clock_skew > $out/4_cts.skew.rpt
report_clock_latency >> $out/4_cts.skew.rpt
write_db $out/4_cts.odb
write_def $out/4_cts.def
check_placed
