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
set core_period [expr {$mode eq "shift" ? 40.0 : 8.51}]
set line_period 12.86
set spi_period 50.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {$mode eq "shift" ? 1.2 : 0.255}] [get_clocks core_clk]

# spi clock
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]

# line and receive clocks
# In shift every clock mux selects core_clk, so these clocks reach no register and are left out.
if {$mode ne "shift"} {
  create_clock -name line_clk -period $line_period [get_ports line_clk]
  create_clock -name east_rx_clk -period $line_period [get_ports east_rx_clk]
  create_clock -name west_rx_clk -period $line_period [get_ports west_rx_clk]
  create_clock -name add_clk -period $line_period [get_ports add_clk]

  # forwarded transmit clocks
  create_generated_clock -name east_tx_clk -source [get_ports line_clk] -master_clock line_clk -divide_by 1 [get_ports east_tx_clk]
  create_generated_clock -name west_tx_clk -source [get_ports line_clk] -master_clock line_clk -divide_by 1 [get_ports west_tx_clk]
  create_generated_clock -name drop_clk -source [get_ports line_clk] -master_clock line_clk -divide_by 1 [get_ports drop_clk]

  set_clock_uncertainty -setup 0.385 [get_clocks {line_clk east_rx_clk west_rx_clk add_clk east_tx_clk west_tx_clk drop_clk}]
} else {
  # In shift the line clock mux passes core_clk, which the transmit clock outputs then forward.
  create_generated_clock -name east_tx_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 [get_ports east_tx_clk]
  create_generated_clock -name west_tx_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 [get_ports west_tx_clk]
  create_generated_clock -name drop_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 [get_ports drop_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks {east_tx_clk west_tx_clk drop_clk}]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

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
# The clock mux selects are held too, so that a search of clock domains that does not follow the value
# through the pad sees every mux fixed.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_pins u_clkmux_*.u_cell/S]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Pads are timed at the pin, so every port delay counts from its clock at the port and takes no reference pin.
if {$mode ne "shift"} {
  # east span
  set_input_delay -clock east_rx_clk -max 5.8 [get_ports {east_rx_data[*] east_rx_ctl}]
  set_input_delay -clock east_rx_clk -min 1.0 [get_ports {east_rx_data[*] east_rx_ctl}]
  set_output_delay -clock east_tx_clk -max 5.1 [get_ports {east_tx_data[*] east_tx_ctl}]
  set_output_delay -clock east_tx_clk -min 0.0 [get_ports {east_tx_data[*] east_tx_ctl}]

  # west span
  set_input_delay -clock west_rx_clk -max 5.8 [get_ports {west_rx_data[*] west_rx_ctl}]
  set_input_delay -clock west_rx_clk -min 1.0 [get_ports {west_rx_data[*] west_rx_ctl}]
  set_output_delay -clock west_tx_clk -max 5.1 [get_ports {west_tx_data[*] west_tx_ctl}]
  set_output_delay -clock west_tx_clk -min 0.0 [get_ports {west_tx_data[*] west_tx_ctl}]

  # client add and drop
  set_input_delay -clock add_clk -max 5.8 [get_ports {add_data[*] add_ctl}]
  set_input_delay -clock add_clk -min 1.0 [get_ports {add_data[*] add_ctl}]
  set_output_delay -clock add_clk -max 5.1 [get_ports add_ready]
  set_output_delay -clock add_clk -min 0.0 [get_ports add_ready]
  set_output_delay -clock drop_clk -max 5.1 [get_ports {drop_data[*] drop_ctl}]
  set_output_delay -clock drop_clk -min 0.0 [get_ports {drop_data[*] drop_ctl}]

  # test controls
  set_input_delay -clock core_clk -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
  set_input_delay -clock core_clk -min 0.0 [get_ports {scan_en test_mode}]
} else {
  # tester, scan chains on add_data[3:0] and drop_data[3:0]
  set tester_inputs [get_ports {east_rx_data[*] east_rx_ctl west_rx_data[*] west_rx_ctl add_data[*] add_ctl scan_en test_mode}]
  set tester_outputs [get_ports {east_tx_data[*] east_tx_ctl west_tx_data[*] west_tx_ctl drop_data[*] drop_ctl add_ready}]
  set_input_delay -clock core_clk -max [expr {0.4 * $core_period}] $tester_inputs
  set_input_delay -clock core_clk -min [expr {0.1 * $core_period}] $tester_inputs
  set_output_delay -clock core_clk -max [expr {0.4 * $core_period}] $tester_outputs
  set_output_delay -clock core_clk -min 0.0 $tester_outputs
}

# spi, mode 0 sampled and launched on the rising edge
set_input_delay -clock spi_sck -max [expr {0.4 * $spi_period}] [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max [expr {0.4 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# asynchronous pins
# The delays only name a clock for the timer. The bounds below replace them on every path.
set async_inputs [get_ports {span_fail_east span_fail_west span_degrade_east span_degrade_west rst_n}]
set_input_delay -clock core_clk 0.0 $async_inputs
set_output_delay -clock core_clk 0.0 [get_ports irq_n]
# Span status and the chip reset have no clock and end in core synchronizers or reset synchronizers, so their wires are bounded by one core period.
# Synthesis times the chip reset as an input of core_clk instead, which is tighter, because registers
# whose reset follows a port under an exception get no clock gate there.
if {[info exists ::sdc_synthesis]} {
  set async_inputs [get_ports {span_fail_east span_fail_west span_degrade_east span_degrade_west}]
}
set_max_delay -ignore_clock_latency $core_period -from $async_inputs
# no hold relation to any clock
set_false_path -hold -from $async_inputs
# The host reads the interrupt without a clock, so its wire is bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -to [get_ports irq_n]
# no hold relation to any clock
set_false_path -hold -to [get_ports irq_n]

# scan data, once the chains are stitched
# A scan flop takes SCD only while scan_en is 1, and case analysis holds scan_en at 0 in this mode, so D is
# selected and no scan hop is ever captured, although the cell's checks on SCD have no condition.
# The bench asserts scan_en and test_mode low in every functional and BIST run, and the partition's stitched
# placed netlist is proved equivalent to its RTL with scan_en at 0; the proof of the whole placed chip is
# not complete (see the README). The hops still keep a bound, because a chain passes a lockup latch wherever
# it changes clock tree and so crosses clocks.
set scan_data [get_pins -quiet */SCD]
if {$mode ne "shift" && [llength $scan_data]} {
  # one core period, as the crossings
  set_max_delay -ignore_clock_latency $core_period -to $scan_data
  # Read flat, with the partitions' own scan flops, the chains enter them from the add_data pads, whose board
  # delay of 5.8 ns would count into that bound, so those hops take the add_clk period. With the partitions
  # as their timing views there is no such pin.
  set entry_data [get_pins -quiet u_span_*/*/SCD]
  if {[llength $entry_data]} {
    set_max_delay -ignore_clock_latency $line_period -through [get_pins {u_pad_add_data_0/p2c u_pad_add_data_1/p2c u_pad_add_data_2/p2c u_pad_add_data_3/p2c}] -to $entry_data
  }
  # no hold check on a pin that is never selected here, inside one clock or across clocks
  set_false_path -hold -to $scan_data
}

# clock crossings
set periods [dict create core_clk $core_period line_clk $line_period east_rx_clk $line_period \
  west_rx_clk $line_period add_clk $line_period spi_sck $spi_period]
if {$mode eq "shift"} {
  set crossings {core_clk spi_sck}
} else {
  set crossings {core_clk line_clk core_clk east_rx_clk core_clk west_rx_clk core_clk add_clk core_clk spi_sck}
}
foreach {first second} $crossings {
  set bound [expr {min([dict get $periods $first], [dict get $periods $second])}]
  foreach {launch capture} [list $first $second $second $first] {
    # Gray pointers and synchronized bits take at most the smaller period, so two steps of the faster side never arrive together.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
    # asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
