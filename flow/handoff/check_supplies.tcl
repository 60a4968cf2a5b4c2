foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# every supply pin on a net
set instances 0
set open 0
foreach instance [[ord::get_db_block] getInsts] {
  incr instances
  foreach terminal [$instance getITerms] {
    if {[$terminal getSigType] in {POWER GROUND} && [$terminal getNet] eq "NULL"} {
      incr open
      puts "HANDOFF FAIL unconnected supply pin [$instance getName]/[[$terminal getMTerm] getName]"
    }
  }
}
if {$open} {
  exit 1
}
puts "HANDOFF PASS $::env(CHECK_NETLIST): $instances instances, every supply pin connected"
