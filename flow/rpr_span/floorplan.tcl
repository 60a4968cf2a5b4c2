set stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common macros.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# die, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# SRAM pairs at the outer edge
set core [ord::get_db_core]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
place_sram_column $core_left $core_top $sram_stack $sram_height $sram_channel
fix_macros
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
add_macro_halos $sram_halo

# scan flops and clock gate enables
set swapped [swap_scan_flops $scan_flop_map scan_en sg13g2_slgcp_1]
puts "scan: $swapped flops swapped"

# read registers in the pair channels
place_read_registers $sram_halo $sram_master

# pins by interface
foreach {ports region} $pin_regions {
  set names {}
  foreach pattern $ports {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    flow_fail "pin region $region: no port matches $ports"
  }
  set_io_pin_constraint -pin_names $names -region $region
}
lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 1 -min_distance_in_tracks

report_design_area
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
