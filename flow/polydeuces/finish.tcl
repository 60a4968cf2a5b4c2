set stage finish
set previous_stage 6_eco
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common top_timing.tcl]

# checks of the routed layout
detailed_route -check_only -output_drc $out/7_finish.drc.rpt
check_antennas -report_file $out/7_finish.antenna.rpt
check_placement -verbose
puts "wiring: [check_wiring] faults"

# final layout and netlist, written ahead of extraction, which drops the router's patches
write_db $out/7_finish.odb
write_def $out/7_finish.def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fill $fill_masters] $out/final.v

# extracted timing
# The rules hold one model, which both corners read.
extract_parasitics -ext_model_file $extraction_rules
foreach corner $corners {
  write_spef $out/7_finish.$corner.spef
}
puts "parasitics: [read_spef_inside $out/7_finish.slow.spef] port nets left out"
report_scenes $out/7_finish $scenes
report_clock_skew > $out/7_finish.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_finish.limits.rpt
