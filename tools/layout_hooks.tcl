# Steps that the place and route tool (laypnr) runs with commands or options of its own, which OpenROAD
# lacks. The layout scripts call these procedures by their project names.

# clock tree with a bound on skew, since the tree builder otherwise spends skew on timing
proc build_clock_tree {cluster_size max_skew {buffers {}} {ndr_levels ""}} {
  set options [list -sink_clustering_size $cluster_size -max_skew $max_skew]
  if {[llength $buffers]} {
    lappend options -buf_list $buffers
  }
  if {$ndr_levels ne ""} {
    lappend options -apply_ndr $ndr_levels
  }
  clock_tree_synthesis {*}$options
}

# extraction rules for extract_parasitics
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

# setup and hold repair on a routed database, rerouting what it changes
proc repair_after_route {setup_margin hold_margin cap_margin slew_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -cap_margin $cap_margin -slew_margin $slew_margin]
}
