# Writes a copy of a netlist in which the scan data pin of the middle flop of one chain is tied low, so
# that the chain is broken there. Usage: tclsh break_scan_link.tcl NETLIST CHAINS INDEX OUTPUT

lassign $argv netlist chains index output

set flops {}
set current ""
foreach line [split [read [open $chains]] \n] {
  switch -- [lindex $line 0] {
    chain { set current [lindex $line 1] }
    flop {
      if {$current == $index} { lappend flops [string range $line 5 end] }
    }
  }
}
if {![llength $flops]} {
  puts stderr "no flops of chain $index in $chains"
  exit 1
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

# the instance runs from its name to the closing parenthesis of its pin list
set text [read [open $netlist]]
set start [string first " \\$victim  (" $text]
if {$start < 0} {
  puts stderr "no instance $victim in $netlist"
  exit 1
}
set stop [string first ");" $text $start]
set instance [string range $text $start $stop]
set broken [regsub {\.SCD\([^)]*\)} $instance {.SCD(1'b0)} instance]
if {$broken != 1} {
  puts stderr "$victim has no scan data pin"
  exit 1
}
set file [open $output w]
puts -nonewline $file [string replace $text $start $stop $instance]
close $file
puts "scan data pin of $victim (flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] on chain $index) tied low"
