lassign $argv top out_dir
set sources [lrange $argv 2 end]
file mkdir $out_dir

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# slow corner libraries, macros last
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set blackboxes $::env(SYNTH_BLACKBOX)
}
if {[info exists ::env(SYNTH_BLACKBOX_LIB)]} {
  foreach view $::env(SYNTH_BLACKBOX_LIB) {
    if {[file exists $view]} {
      read_liberty $view
    } else {
      flow_warning "no timing view $view yet, its block is timed by guesses"
    }
  }
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# The platform bars the scan clock gate too, but it is the one gate that takes the test enable, so it stays in use.
# Scan flops are left to scan insertion, and pads are only placed by hand.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top $sources

# Registers keep the names and polarity of the text, constant and equal ones included, so that
# the register-by-register checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# constraints, functional mode
set sdc_mode func
set sdc_synthesis 1
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates of the text, even where always enabled, and the revision's tie cells, the unused one of
# each pair included, so that a metal change can rejoin a bit
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo"]

synthesize -effort high -stages $out_dir/eq/stages
write_hints $out_dir/eq/hints
write_netlist $out_dir/synth.v

# reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 10 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.txt
report_memories > $out_dir/synth_memories.txt
