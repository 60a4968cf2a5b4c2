set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] .. $level settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

# physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
if {$level eq "polydeuces"} {
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  read_lef build/rpr_span/rpr_span.lef
}

# timing views of the session's corner (the kit's fast SRAM view is at -55 C)
set corner_views {
  slow_1p08V_125C {sram slow_1p08V_125C io slow_1p08V_3p0V_125C}
  typ_1p20V_25C   {sram typ_1p20V_25C   io typ_1p2V_3p3V_25C}
  fast_1p32V_m40C {sram fast_1p32V_m55C io fast_1p32V_3p6V_m40C}
}
set libraries [list $platform/lib/sg13g2_stdcell_$corner.lib \
  $::env(FLOW_LIB_DIR)/${sram_master}_[dict get $corner_views $corner sram].lib]
if {$level eq "polydeuces"} {
  lappend libraries $platform/lib/sg13g2_io_[dict get $corner_views $corner io].lib \
    build/rpr_span/${partition_master}_$corner.lib
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(HANDOFF_DB)

# Reads one mode of the level's constraints on the routed clock tree.
proc read_mode {mode} {
  set ::sdc_mode $mode
  set ::clock_tree_built 1
  read_constraints $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
}
