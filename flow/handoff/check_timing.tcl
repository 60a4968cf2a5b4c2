foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

if {$::env(CHECK_SDC) ne ""} {
  read_sdc $::env(CHECK_SDC)
  if {![llength [all_clocks]]} {
    puts "HANDOFF FAIL $::env(CHECK_SDC) defines no clock"
    exit 1
  }
  puts "HANDOFF READ $::env(CHECK_SDC): [llength [all_clocks]] clocks"
}

# Every driver has its wire. The chip's SPEF leaves out the nets between its ports and pads, so with
# CHECK_PORT_NETS those alone may be missing.
foreach spef $::env(CHECK_SPEF) {
  read_spef $spef
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts "HANDOFF FAIL no annotation count for $spef"
    exit 1
  }
  set port_nets 0
  foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $report] {
    if {[llength [get_ports -quiet $driver]]
        || [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $driver]]]]} {
      incr port_nets
    }
  }
  set allowed [expr {$::env(CHECK_PORT_NETS) ? $port_nets : 0}]
  if {$unannotated > $allowed || $partial > 0} {
    puts "HANDOFF FAIL $spef leaves $unannotated drivers without parasitics ($port_nets on port nets) and $partial in part"
    exit 1
  }
  puts "HANDOFF READ $spef: $unannotated drivers on port nets without parasitics"
}
puts "HANDOFF PASS $::env(CHECK_NETLIST)"
