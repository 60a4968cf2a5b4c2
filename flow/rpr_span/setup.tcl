source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
set out $::env(FLOW_OUT)

# libraries, one corner a session, the slow one unless the stage names another
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow_1p08V_125C"}]
lassign [dict get $corner_views $corner] stdcell_view sram_view
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_liberty $platform/lib/$stdcell_view.lib
read_liberty $::env(FLOW_LIB_DIR)/$sram_view.lib

# design, from the netlist or the last stage
if {$stage eq "floorplan"} {
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $out/$previous_stage.odb
}

# constraints, functional mode
set sdc_mode func
read_constraints $::env(SDC)
source $platform/setRC.tcl
if {$stage ne "floorplan"} {
  set_routing_layers -signal $signal_layers
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
