read_lef $::env(CHECK_TECH_LEF)
if {[catch {read_lef $::env(CHECK_LEF)} message]} {
  puts "HANDOFF FAIL $::env(CHECK_LEF) does not read: $message"
  exit 1
}

set master [[ord::get_db] findMaster $::env(CHECK_TOP)]
if {$master eq "NULL"} {
  puts "HANDOFF FAIL $::env(CHECK_LEF) holds no macro $::env(CHECK_TOP)"
  exit 1
}
set pins [llength [$master getMTerms]]
if {$pins == 0} {
  puts "HANDOFF FAIL macro $::env(CHECK_TOP) has no pins"
  exit 1
}
set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
puts "HANDOFF PASS $::env(CHECK_LEF): $::env(CHECK_TOP), $size, $pins pins"
