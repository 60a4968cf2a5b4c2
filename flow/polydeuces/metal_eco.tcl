set stage metal_eco
set previous_stage base
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common metal_eco.tcl]
source $::env(ECO_CHANGE)

# the change, with every cell held in place
set placement_before [placement_signature]
puts "eco: [lock_all_cells] cells locked"
global_route -start_incremental
set touched [apply_metal_change $change]
foreach name $touched {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1

# A diode would be a new cell, so an antenna violation stops the change.
detailed_route -check_only -output_drc $out/eco.drc.rpt
set report [open $out/eco.drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set wiring [check_wiring]
set antennas [check_antennas -report_file $out/eco.antenna.rpt]
puts "eco: router markers $markers, wiring faults $wiring, antenna violations $antennas"
if {$markers ne "0" || $wiring ne "0" || $antennas ne "0"} {
  flow_fail "eco: $markers router markers, $wiring wiring faults, $antennas antenna violations"
}
if {[placement_signature] ne $placement_before} {
  flow_fail "eco: a cell was added, moved or removed"
}

write_db $out/$::env(ECO_NAME).odb
write_def $out/$::env(ECO_NAME).def
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $io_fill $fill_masters] $out/final.v
