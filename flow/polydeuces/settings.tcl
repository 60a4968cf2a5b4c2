set design polydeuces
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# floorplan
# The core of 2,285 um holds the synthesized and scan-swapped cells and the eleven SRAMs (about 2,685,000 um2
# at FIFO depth 6) at 52% of its area less the keep-out, and the pad ring alone would need less (2,640 um of
# die). From the die edge to the core there are 70 um to the seal ring, the 70 um bond pads, the 180 um pad
# cells and 30 um for the core ring.
set die_area {0 0 2986 2986}
set core_area {350.4 351.54 2635.68 2634.66}
set keepout_size 250
set north_strip 300
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set partition_master rpr_span
set macro_halo 10.0
set utilization_range {50 55}

# Partitions under the north strip, either side of the 251 um central channel. The east copy is mirrored so
# that both outer edges face their pads. Origins lie on the Metal2 and Metal3 track grid.
# The partitions block Metal1 to Metal5, and about 300 pins of each face the channel, where they meet each
# other, the cells between them and the wires between the north and south strips. A 120 um channel left
# about 17,000 of global route overflow in it. The 950 um partitions leave 67 um side columns.
set central_channel 251.44
set macro_places {
  u_span_west                      417.12  1254.54 R0
  u_span_east                      1618.56 1254.54 MY
  u_drop_queue.u_ram.u_macro       360.0   351.54  MX
  u_add_queue.u_ram.u_macro        1164.48 351.54  MX
  u_client_add.u_steer_ram.u_macro 1164.48 602.88  R0
}

# The north strip west of the keep-out holds the SPI slave, register file, protection and BIST controller.
# Only registers keep their unit's name in the flat netlist, so the region takes them and the gates that feed
# only them. The columns and the south strip fill from their pads and SRAMs without a region: the line units
# and FIFOs of a span (128,000 um2) do not fit a 200 um column at the placement density.
set regions {
  north_strip {350.4 2346.70 2375.68 2634.66} {u_spi.* u_regs.* u_protection.* u_mbist.* u_rst_core.* u_rst_core_dp.*}
}

# pad ring, each edge in the order of the data flow (south and north from west to east, east and west from
# south to north)
set pad_offset 140
set pad_order {
  IO_SOUTH {drop_ctl drop_data_7 drop_data_6 drop_data_5 drop_data_4 drop_data_3 drop_data_2 drop_data_1
            drop_data_0 drop_clk iovss_s iovdd_s vss_s vdd_s add_clk add_data_0 add_data_1 add_data_2
            add_data_3 add_data_4 add_data_5 add_data_6 add_data_7 add_ctl add_ready}
  IO_WEST  {west_tx_clk west_tx_data_0 west_tx_data_1 west_tx_data_2 west_tx_data_3 west_tx_data_4
            west_tx_data_5 west_tx_data_6 west_tx_data_7 west_tx_ctl iovss_w iovdd_w vss_w vdd_w west_rx_clk
            west_rx_data_0 west_rx_data_1 west_rx_data_2 west_rx_data_3 west_rx_data_4 west_rx_data_5
            west_rx_data_6 west_rx_data_7 west_rx_ctl}
  IO_EAST  {east_tx_clk east_tx_data_0 east_tx_data_1 east_tx_data_2 east_tx_data_3 east_tx_data_4
            east_tx_data_5 east_tx_data_6 east_tx_data_7 east_tx_ctl iovss_e iovdd_e vss_e vdd_e east_rx_clk
            east_rx_data_0 east_rx_data_1 east_rx_data_2 east_rx_data_3 east_rx_data_4 east_rx_data_5
            east_rx_data_6 east_rx_data_7 east_rx_ctl}
  IO_NORTH {span_fail_west span_degrade_west test_mode scan_en rst_n vdd_n core_clk vss_n line_clk spi_sck
            spi_cs_n spi_mosi spi_miso irq_n span_fail_east span_degrade_east}
}
set top_signal_layer Metal5
set io_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# power grid
set supply_check_options -dont_require_terminals
set pdn_rail_width 0.44
# The ring's TopMetal2 rows run the whole core side, so the kit's wide-line rule for TopMetal2 (5 um beside
# a line over 5 um wide, over a run of more than 50 um) sets their spacing. With the offset the rings take
# 26.5 um of the 30 um between the pad cells and the core.
set pdn_ring_width 8.5
set pdn_ring_spacing 5.0
set pdn_ring_offset 4.5
set pdn_strap_width 5.0
set pdn_strap_pitch 75.6
set pdn_strap_offset 13.6
set pdn_metal5_width 1.2
set pdn_metal5_pitch 12.0

# placement
set signal_layers Metal2-Metal5
# reset trees, within the cells' fanout limit of 8
set reset_drivers {u_pad_rst_n/p2c u_rst_core.u_bypass/X u_rst_core_dp.u_bypass/X u_rst_line.u_bypass/X
  u_rst_line_tx.u_bypass/X u_rst_east_rx.u_bypass/X u_rst_west_rx.u_bypass/X u_rst_add.u_bypass/X}
set reset_buffer sg13g2_buf_4
set reset_fanout 8
set place_density 0.55
set scan_band 40.0
set scan_chains 4
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_master sg13g2_dllrq_1
# synchronizer first stages, which no change of clock tree may follow on a chain
set first_stage_pattern {*.meta*}

# spare groups
# Every standard cell must have a group within 200 um on the routed layout. Sites are chosen on bins of
# 20 um of the rows, so a point and its group's site may each lie up to 14 um from their bins' centres,
# and the reach between bins is 170 um.
set spare_masters {
  inv   sg13g2_inv_1   {A}
  inv   sg13g2_inv_1   {A}
  buf   sg13g2_buf_1   {A}
  nand2 sg13g2_nand2_1 {A B}
  nor2  sg13g2_nor2_1  {A B}
  andor sg13g2_a21o_1  {A1 A2 B1}
  mux2  sg13g2_mux2_1  {A0 A1 S}
  flop  sg13g2_dfrbp_1 {D RESET_B}
}
set spare_bin 20
set spare_reach 170

# timing from the clock tree on
# The constraints of bist are those of func, so func stands for both.
set timed_modes {func shift}

# clock tree
# Leaves within the cells' fanout limit of 8. The skew bound keeps the registers on port paths near their
# clock's mean arrival, and the tree builder would otherwise spend skew on timing.
set cts_cluster_size 8
set cts_max_skew 0.15
# The sign-off limit on clock-pin slew is 150 ps at the typical corner. With the smallest buffers the
# leaves in the north strip reached 205 ps, so the tree takes the two larger ones.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
# With the gates, the tree has some 1,700 buffers, and double spacing on half its levels overflowed the
# global route in the north strip and beside the east partition. Only the root levels keep the rule.
set cts_ndr_levels root_only
# Hold into the SRAMs has been seen to need 0.1 ns in hand at sign-off, and the repair takes one margin
# for every end.
set hold_margin 0.1
# Sign-off read the add_ready output 0.1 ns worse than the flow's final report, so every repair keeps
# setup that much in hand and a little over.
set setup_margin 0.15

# routing
set antenna_master sg13g2_antennanp
# Repairs aim 10% under the limit, because a net that the final repairs reroute may grow past a repair
# that met the limit exactly.
set antenna_margin 10
set antenna_eco_rounds 3
# Outputs of the partitions drive long nets to the north strip against a limit of 0.3 pF. Sign-off reads
# the slow corner with 12% more capacitance than the flow's extraction, and passed the limit by up to
# 0.03 pF with this margin on the estimates alone, so the repair on extracted wires keeps it too.
set repair_cap_margin 25
# Global routing leaves room on Metal2 and Metal3, where crowding slows detailed routing most. Metal2
# keeps 70% of its tracks, since with 35% the central channel's north end overflowed.
set route_adjustments {Metal2 0.3 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# fillers alone, since the decap cells break Metal1 rules beside some cells. The wide ones come first: with
# only fill_2 and fill_1 the core held 500,910 fillers, and one derived layer of the kit's extra DRC rules
# (latch-up, LU.c1) spent some 9,000 s of CPU over them.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# finish
set extraction_rules $platform/rcx_patterns.rules
