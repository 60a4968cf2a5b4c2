set stage metal_eco
set previous_stage base
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common metal_eco.tcl]
source $::env(ECO_CHANGE)

run_metal_change $change $out $::env(ECO_NAME)
write_verilog $out/final.v
