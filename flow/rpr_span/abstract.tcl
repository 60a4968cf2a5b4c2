set stage abstract
set previous_stage 6_finish
set timing_view 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
use_extraction_rules $rcx_rules

# outline, pins and blockages for the top
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Each input's gate area is written for the layer on which the partition's own wire reaches the gate, so
# the top's router would count the gates only from that layer up, while the sign-off antenna check counts
# them on every layer. The abstract gives the gate areas without a layer, so that the top's repair sees
# the ratios that sign-off judges.
set file [open $out/$design.lef]
set text [read $file]
close $file
set gates [regsub -all -line {^(\s*ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;} $text {\1 ;} text]
set file [open $out/$design.lef w]
puts -nonewline $file $text
close $file
puts "abstract: $gates gate areas on every layer"

# The timing view of this session's corner, from the routed and extracted partition with its clock tree.
# With several corners loaded the fast view would get the slow clock-to-output and hide hold misses at the
# top. The constraints leave out the inputs' driving cell here.
set_propagated_clock [all_clocks]
extract_parasitics -for_timing
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
