read_liberty $::env(CHECK_LIBERTY)

set pins [get_lib_pins -quiet */$::env(CHECK_TOP)/*]
if {![llength $pins]} {
  puts "HANDOFF FAIL $::env(CHECK_LIBERTY) has no cell $::env(CHECK_TOP) with pins"
  exit 1
}
puts "HANDOFF PASS $::env(CHECK_LIBERTY): $::env(CHECK_TOP), [llength $pins] pins"
