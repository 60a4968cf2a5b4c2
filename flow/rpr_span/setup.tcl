source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]
set out $::env(FLOW_OUT)

# Libraries: the slow corner up to placement, the slow and fast corners from the clock tree on. FLOW_CORNER
# names the one corner of a session that writes a view.
set placed_stages {floorplan pdn place}
if {[info exists ::env(FLOW_CORNER)]} {
  set corners [list $::env(FLOW_CORNER)]
} elseif {$stage in $placed_stages} {
  set corners {slow_1p08V_125C}
} else {
  set corners {slow_1p08V_125C fast_1p32V_m40C}
}
set corner [lindex $corners 0]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
foreach view_corner $corners {
  lassign [dict get $corner_views $view_corner] stdcell_view sram_view
  set corner_libraries($view_corner) [list $platform/lib/$stdcell_view.lib $::env(FLOW_LIB_DIR)/$sram_view.lib]
  foreach library $corner_libraries($view_corner) {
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

# Constraints: the functional mode for one corner, else a scene for each timed mode and corner. The bist
# mode has the functional mode's constraints, and shift adds the scan hops. Behind the tree the port
# delays count from the registers' mean clock arrival.
if {$stage ni $placed_stages && ![info exists ::env(FLOW_CORNER)]} {
  set ::clock_tree_built [expr {$stage ne "cts"}]
  set timed_modes {func shift}
  set scenes {}
  foreach mode $timed_modes {
    set_mode $mode
    foreach view_corner $corners {
      define_scene ${mode}_$view_corner -mode $mode -liberty $corner_libraries($view_corner)
      lappend scenes ${mode}_$view_corner
    }
  }
  foreach mode $timed_modes {
    set sdc_mode $mode
    set_mode $mode
    read_constraints $::env(SDC)
  }
  set_mode func
  set sdc_mode func
} else {
  set sdc_mode func
  read_constraints $::env(SDC)
}
source $platform/setRC.tcl
if {$stage ne "floorplan"} {
  set_routing_layers -signal $signal_layers
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
