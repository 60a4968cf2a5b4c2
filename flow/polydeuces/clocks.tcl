set stage clocks
set previous_stage $::env(CLOCK_STAGE)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common top_clock_skew.tcl]
source [file join [file dirname [info script]] .. common top_timing.tcl]

# wires: extracted once routed, else estimated from the placement
set scene $::env(FLOW_SCENE)
set spef $out/$previous_stage.[lindex $corners 0].spef
if {[file exists $spef]} {
  read_spef_inside $spef
} else {
  estimate_parasitics -placement
}
report_register_clocks $out/$previous_stage.clocks.$scene.rpt $scene $partition_views
