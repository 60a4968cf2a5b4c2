set stage place
set previous_stage 2_pdn
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

# first placement, for the scan order
global_placement -density $place_density -skip_io

# scan segments by location
set segments [scan_segments_by_location [scan_flops [dict values $scan_flop_map]] 2 $scan_band]
set lengths [stitch_scan_segments $segments {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} ""]
puts "scan: segments of $lengths flops"

# placement with timing, then repair
global_placement -density $place_density -timing_driven
estimate_parasitics -placement
# The scan enable is held at 0 by case analysis, which repairs leave alone. It is freed for the repair,
# so that it gets a buffer tree, and held again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair on the placed wires, ahead of the clock tree. Wide enables such as a FIFO's full flag into
# its 560 storage registers are left on small drivers by the design repair alone.
estimate_parasitics -placement
repair_timing -setup

# Spare groups after the scan chains, so that no chain takes a spare flop, and after the repairs, so
# that their buffers have spares within reach too.
set spare_sites [spare_group_sites $spare_bin $spare_reach]
puts "spares: [place_spare_groups $spare_sites $spare_masters sg13g2_tielo L_LO 8 CLK] cells in [llength $spare_sites] groups"
puts "spares: clock gate [place_spare_gate $spare_sites sg13g2_slgcp_1 CLK scan_en]"
detailed_placement
global_connect
estimate_parasitics -placement

# reports
report_placed $out/3_place
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/placed.v
check_placed
