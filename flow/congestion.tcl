source [file join flow $::env(FLOW_LEVEL) settings.tcl]
set out $::env(FLOW_OUT)
read_db $out/3_place.odb
set_routing_layers -signal $signal_layers

# the level's own layer adjustments, so that the map shows what its routing stage will meet
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/3_place.congestion.rpt -allow_congestion -verbose
