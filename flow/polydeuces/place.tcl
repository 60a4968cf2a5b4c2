set stage place
set previous_stage 2_pdn
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common trees.tcl]
source [file join [file dirname [info script]] .. common top_regions.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

# The design repair joins tie cells of equal value, which would take the revision's unused ties, so they
# are kept from it first.
puts "revision: [keep_revision_cells u_regs.u_revision.*] tie cells kept"

# first placement, for the scan order
global_placement -density $place_density -skip_io

# Four chains enter on add_data[3:0] into the partitions' scan inputs, as the RTL connects them. Each
# partition's scan output then runs through a top segment, whose last flop drives the test-mode path to
# drop_data, so that every partition pin keeps its RTL connection.
set starts {{u_span_west scan_out[0]} {u_span_west scan_out[1]} {u_span_east scan_out[0]} {u_span_east scan_out[1]}}
set core_root [clock_root_of_port core_clk]
set segments [top_scan_segments [scan_flops [dict values $scan_flop_map]] $scan_chains $scan_band $core_root]
lassign [stitch_top_tails $segments $starts $lockup_master $core_root] lengths latches
puts "scan: top segments of $lengths flops, $latches lockup latches"

# placement with timing, then repair
global_placement -density $place_density -timing_driven -skip_io

# Each domain's reset leaves its synchronizer's bypass multiplexer for up to thousands of registers, and
# the design repair would string its buffers into a chain. Each gets a tree by location instead, zone by
# zone round the partitions. So does the chip reset, which runs from its pad to every domain's
# synchronizer and to the SPI registers: left to the repairs, its buffers stood at the north strip's lower
# edge and the east domain's recovery path passed about 80 of them.
# The loads in the north strip get a branch of their own, since a tree by location would mix them with
# loads on the far side of the partitions.
foreach driver_pin $reset_drivers {
  set driver [file dirname $driver_pin]
  set prefix reset_tree_[string map {. _} $driver]
  set net [spread_net [[[[ord::get_db_block] findInst $driver] findITerm [file tail $driver_pin]] getNet]]
  set branch [region_branch $net $reset_buffer ${prefix}_region]
  set buffers [zoned_buffer_tree $net $reset_buffer $reset_fanout $prefix $partition_master]
  if {$branch ne "NULL"} {
    incr buffers [buffer_tree $branch $reset_buffer $reset_fanout ${prefix}_region]
  }
  puts "reset: [$net getName] gets a tree of $buffers buffers"
}
estimate_parasitics -placement
# The test pins are held at 0 by case analysis, which repairs leave alone. They are freed for the repair,
# so that they get buffer trees, and held again for timing.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "regions: [join_region_feeders] cells joined"
detailed_placement

# Setup repair on the placed wires, ahead of the clock tree. Wide enables such as a FIFO's full flag into
# its 560 storage registers are left on small drivers by the design repair alone.
estimate_parasitics -placement
repair_timing -setup
puts "regions: [join_region_feeders] cells joined"

# Spare groups after the scan chains, so that no chain takes a spare flop, and after the repairs, so
# that their buffers have spares within reach too.
set spare_sites [spare_group_sites $spare_bin $spare_reach]
puts "spares: [place_spare_groups $spare_sites $spare_masters sg13g2_tielo L_LO 8 CLK] cells in [llength $spare_sites] groups"
set scan_enable [[[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c] getNet]
puts "spares: clock gate [place_spare_gate $spare_sites sg13g2_slgcp_1 CLK [$scan_enable getName]]"
detailed_placement
global_connect
estimate_parasitics -placement

# reports
report_placed $out/3_place
write_db $out/3_place.odb
write_def $out/3_place.def
# bond pads, corners and pad fillers have no function and no model
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fill] $out/placed.v
check_placed
