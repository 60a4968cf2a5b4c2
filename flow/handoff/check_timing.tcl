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
# CHECK_PORT_NETS those alone may be missing. A spare cell's output and the revision's unused tie drive
# nothing and have no wire at all.
foreach spef $::env(CHECK_SPEF) {
  read_spef $spef
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts "HANDOFF FAIL no annotation count for $spef"
    exit 1
  }
  set port_nets 0
  set open_outputs 0
  foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $report] {
    if {[llength [get_ports -quiet $driver]]} {
      incr port_nets
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    if {![llength $net] || $net eq "NULL"} {
      incr open_outputs
    } elseif {[llength [get_ports -quiet -of_objects $net]]} {
      incr port_nets
    } elseif {[llength [get_pins -quiet -of_objects $net]] == 1} {
      incr open_outputs
    }
  }
  set allowed [expr {$open_outputs + ($::env(CHECK_PORT_NETS) ? $port_nets : 0)}]
  if {$unannotated > $allowed || $partial > 0} {
    puts "HANDOFF FAIL $spef leaves $unannotated drivers without parasitics ($port_nets on port nets, $open_outputs open outputs) and $partial in part"
    exit 1
  }
  puts "HANDOFF READ $spef: $unannotated drivers without parasitics, $port_nets on port nets and $open_outputs open outputs"
}
puts "HANDOFF PASS $::env(CHECK_NETLIST)"
