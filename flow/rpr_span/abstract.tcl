set stage abstract
set previous_stage 3_place
source [file join [file dirname [info script]] setup.tcl]

# outline, pins and blockages for the top
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# The timing view of this session's corner. With several corners loaded the fast view would get the slow
# clock-to-output and hide hold misses at the top. Clocks are ideal and wires estimated, so the top's figures
# across the boundary are estimates until the views of the routed block replace these.
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
