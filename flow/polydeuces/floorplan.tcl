set stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common macros.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common top_pads.tcl]

# die, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# pad ring, its supply pins joined before the pads abut
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset
foreach {row names} $pad_order {
  place_pads -row $row [lmap name $names { string cat u_pad_ $name }]
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
puts "pads: [ports_on_pad_pins sg13g2_IOPad* $top_signal_layer] signal ports on the pads' pins"
remove_io_rows

# partitions and SRAMs
place_blocks $macro_places
fix_macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
add_macro_halos $macro_halo

# The central channel carries the partitions' crossings, the clock trunk and their buffers. A soft
# blockage keeps the global placer's logic out of it: the client add path, drawn north by its nets to the
# register file, filled it past what global routing could carry. Repairs and the tree still place
# buffers there.
set west_span [[[ord::get_db_block] findInst u_span_west] getBBox]
set east_span [[[ord::get_db_block] findInst u_span_east] getBBox]
set channel [odb::dbBlockage_create [ord::get_db_block] [$west_span xMax] [$west_span yMin] [$east_span xMin] [$west_span yMax]]
$channel setSoft

# keep-out at the north-east corner of the core
add_corner_keepout $keepout_size {Metal1 Metal2 Metal3 Metal4 Metal5}

# scan flops and clock gate enables
set scan_enable [[[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c] getNet]
set swapped [swap_scan_flops $scan_flop_map [$scan_enable getName] sg13g2_slgcp_1]
puts "scan: $swapped flops swapped"

# read registers in the SRAM channels
place_read_registers $macro_halo $sram_master

# regions
foreach {name box patterns} $regions {
  puts "region $name: [add_region $name $box $patterns] instances"
}

# output registers beside their pads
puts "pads: [place_pad_registers sg13g2_IOPadOut*] output registers placed"

report_design_area
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
