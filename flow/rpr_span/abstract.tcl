set stage abstract
set previous_stage 3_place
source [file join [file dirname [info script]] setup.tcl]

# Views for the top: the outline, pins and blockages, and a slow timing view from the placement. The
# timing view has ideal clocks and estimated wires, so the top's figures across the boundary are estimates
# until the views of the routed block replace it.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
estimate_parasitics -placement
write_timing_model -library_name ${design}_slow_1p08V_125C $out/${design}_slow_1p08V_125C.lib
