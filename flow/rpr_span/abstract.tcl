set stage abstract
set previous_stage 6_finish
set timing_view 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
use_extraction_rules $rcx_rules

# outline, pins and blockages for the top
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# The timing view of this session's corner, from the routed and extracted partition with its clock tree.
# With several corners loaded the fast view would get the slow clock-to-output and hide hold misses at the
# top. The constraints leave out the inputs' driving cell here.
set_propagated_clock [all_clocks]
extract_parasitics -for_timing
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
