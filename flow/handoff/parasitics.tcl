source [file join [file dirname [info script]] load.tcl]

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/$level.spef

# The chip's port nets are left out, as sign-off leaves them out: their metal is the bond pad and the pad
# cell's pin, which the pad's Liberty pin already holds.
if {$level eq "polydeuces"} {
  source [file join [file dirname [info script]] .. common top_timing.tcl]
  puts "parasitics: [read_spef_inside $out/$level.spef] port nets left out"
  file rename -force $out/$level.spef.inside $out/$level.spef
}
