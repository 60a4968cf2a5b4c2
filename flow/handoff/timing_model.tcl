source [file join [file dirname [info script]] load.tcl]

# one corner a session, with that corner's wires and the functional mode's constraints
read_spef $::env(HANDOFF_SPEF)
read_constraints $::env(HANDOFF_SDC)
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
