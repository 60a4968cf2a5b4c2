source [file join [file dirname [info script]] load.tcl]

# The partition's port delays count from a register near the mean clock arrival, so the slow corner's
# wires are read first.
read_spef $::env(HANDOFF_SPEF)
read_mode $::env(HANDOFF_MODE)
write_sdc $out/${level}_$::env(HANDOFF_MODE).sdc
