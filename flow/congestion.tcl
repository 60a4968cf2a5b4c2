source [file join flow $::env(FLOW_LEVEL) settings.tcl]
set out $::env(FLOW_OUT)
read_db $out/3_place.odb
set_routing_layers -signal $signal_layers

# Metal2 carries the cell pins and the SRAM pins, so it keeps more room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $out/3_place.congestion.rpt -allow_congestion -verbose
