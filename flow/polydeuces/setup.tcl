source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]
set out $::env(FLOW_OUT)

# libraries, slow corner up to placement; the partition by its abstract and timing views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/$sram_master.lef
read_lef build/rpr_span/rpr_span.lef
set partition_views [dict create $partition_master [dict create netlist build/rpr_span/placed.v \
  slow build/rpr_span/rpr_span_slow_1p08V_125C.lib fast build/rpr_span/rpr_span_fast_1p32V_m40C.lib]]
set corner_libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(FLOW_LIB_DIR)/${sram_master}_slow_1p08V_125C.lib \
  [dict get $partition_views $partition_master slow]]
set corner_libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $::env(FLOW_LIB_DIR)/${sram_master}_fast_1p32V_m55C.lib \
  [dict get $partition_views $partition_master fast]]
set placed_stages {floorplan pdn place}
set corners [expr {$stage in $placed_stages ? {slow} : {slow fast}}]
# a session of one scene, as sign-off times them
if {[info exists ::env(FLOW_SCENE)]} {
  lassign [split $::env(FLOW_SCENE) _] timed_modes corners
}
foreach corner $corners {
  foreach library $corner_libraries($corner) {
    read_liberty $library
  }
}

# design, from the netlist or the last stage
if {$stage eq "floorplan"} {
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $out/$previous_stage.odb
}

# constraints: the functional mode up to placement, then a scene for each timed mode and corner
if {$stage in $placed_stages} {
  set sdc_mode func
  read_constraints $::env(SDC)
} else {
  foreach mode $timed_modes {
    set sdc_mode $mode
    set_mode $mode
    read_constraints $::env(SDC)
    if {$stage ne "cts"} {
      set_propagated_clock [all_clocks]
    }
  }
  set scenes {}
  foreach mode $timed_modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
      lappend scenes ${mode}_$corner
    }
  }
  set_mode [lindex $timed_modes 0]
  set sdc_mode [lindex $timed_modes 0]
}
source $platform/setRC.tcl
if {$stage ne "floorplan"} {
  set_routing_layers -signal $signal_layers
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
