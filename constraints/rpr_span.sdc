source /opt/signoff/sdc.tcl

# mode: the flow's Tcl variable, else the sign-off environment
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift bist}} {
  error "unknown mode $mode"
}
set period [expr {$mode eq "shift" ? 40.0 : 8.51}]

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup [expr {$mode eq "shift" ? 1.2 : 0.255}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# func and bist run with scan off, shift holds test mode and scan enable on
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]
# scan enable follows test mode in these three modes
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# neighbours at the top
# The timing view for the top is written without the driving cell, which it would count into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

# port groups
set wrap_inputs [get_ports {wrp_in_data[*] wrp_in_sof wrp_in_eof wrp_in_size[*] wrp_in_err wrp_in_valid}]
set receive_inputs [get_ports {rxf_data[*] rxf_sof rxf_eof rxf_size[*] rxf_err rxf_valid rxf_count[*] rxf_reset}]
set reset_inputs [get_ports {rst_n bist_rst_n}]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match wrp_in_* $name] && ![string match rxf_* $name] && $name ni {rst_n bist_rst_n}} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ne "rxf_ready"} {
    lappend other_outputs $port
  }
}
set launch [at_mean_arrival core_clk]

# Paths between the partitions run from a boundary register through the top to a boundary register, with 75%
# of the period outside the driving partition and 65% outside the receiving one, which leaves the top wire
# about 40%.
set_input_delay {*}$launch -max [expr {0.65 * $period}] $other_inputs
set_input_delay {*}$launch -min 0.1 $other_inputs
set_output_delay {*}$launch -max [expr {0.75 * $period}] $other_outputs
set_output_delay {*}$launch -min 0.0 $other_outputs

# The wrap input feeds the west egress choice ahead of its register, so it gets half the period inside and
# the wire from the other partition's wrap output a quarter.
set_input_delay {*}$launch -max [expr {0.5 * $period}] $wrap_inputs
set_input_delay {*}$launch -min 0.1 $wrap_inputs

# The receive FIFO decodes its Gray pointers ahead of rxf_valid and takes rxf_ready straight into its read
# pointer, and rx_unit answers in the same cycle. The FIFO and its wire get 50% up to the inputs and 35% after
# rxf_ready, which leaves about 1 ns for the answer.
set_input_delay {*}$launch -max [expr {0.5 * $period}] $receive_inputs
set_input_delay {*}$launch -min 0.1 $receive_inputs
set_output_delay {*}$launch -max [expr {0.35 * $period}] [get_ports rxf_ready]
set_output_delay {*}$launch -min 0.0 [get_ports rxf_ready]

# The resets come from synchronizers at the top and enter the partition's own reset synchronizers.
set_input_delay {*}$launch -max [expr {0.5 * $period}] $reset_inputs
set_input_delay {*}$launch -min 0.1 $reset_inputs

# scan data
set scan_data [get_pins -quiet */SCD]
if {$mode ne "shift" && [llength $scan_data]} {
  # A scan flop takes SCD only while scan_en is 1, and case analysis holds scan_en at 0 in this mode, so D is
  # selected and the scan hop is never captured, although the cell's setup check on SCD has no condition.
  # Equivalence of the stitched placed netlist with the RTL, scan_en held at 0, shows every functional path
  # unchanged by the chains.
  set_false_path -to $scan_data
}
