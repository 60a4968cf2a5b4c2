set stage cts
set previous_stage 3_place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common top_timing.tcl]
source [file join [file dirname [info script]] .. common top_regions.tcl]
source [file join [file dirname [info script]] .. common trees.tcl]

# clock trees
# The partitions' clock pins are sinks whose insertion delay comes from their timing views, and the tree
# builder balances the top's registers against it.
estimate_parasitics -placement
build_clock_tree $cts_cluster_size $cts_max_skew $cts_buffers $cts_ndr_levels

# The add_ready register sits by its pad, about 1 mm from the add_clk root, and its output is timed
# against add_clk at the client. A branch of its own from the root buffer, repeated every 300 um, lets it
# launch ahead of the tree's balanced leaves.
puts "add_ready clock branch: [clock_branch {u_add_admission.add_ready$_DFF_PN0_} CLK sg13g2_buf_8 300 add_ready_clock] buffers"
repair_clock_nets

foreach mode $timed_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# repair behind the tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_and_legalize
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
report_scenes $out/4_cts $scenes
report_clock_skew > $out/4_cts.skew.rpt
report_clock_latency >> $out/4_cts.skew.rpt
write_db $out/4_cts.odb
write_def $out/4_cts.def
