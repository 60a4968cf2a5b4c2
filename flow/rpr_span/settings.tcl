set design rpr_span
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# corners: standard cell and SRAM views (the kit's fast SRAM view is at -55 C)
set corner_views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}

# floorplan
# The SRAMs block Metal1 to Metal4 over 784 um of the width, so every north-south wire crosses the stack
# in the strip east of it. At 900 um that strip (105 um) could not carry the 450 nets that cross it, and
# the outline is 950 x 1,080 um instead: a 155 um strip, and 52.5% of the area outside the SRAMs at the
# start. The pair channels are 90 um, since each carries about 700 SRAM pins on Metal2.
set die_area {0 0 950 1080}
set core_area {2.88 3.78 947.04 1076.04}
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_height 191.34
set sram_channel 90.0
set sram_halo 5.0
# two facing pairs against the outer (west) edge, pins meeting in the channel of each pair
set sram_stack {
  u_ptq.u_ram.u_macro  R0
  u_stq.u_ram0.u_macro MX
  u_stq.u_ram1.u_macro R0
  u_stq.u_ram2.u_macro MX
}
set utilization_range {52 60}

# pins, by interface; the east copy is mirrored, so west is the outer edge and east the inner one
# The SRAMs cover the west edge above 170 um, so the FIFO ports share the stretch below them. The transmit
# FIFO's status inputs feed the egress choice in the same cycle, so they enter at the inner edge next to it.
set pin_layers {Metal3 Metal2}
set pin_regions {
  {txf_data* txf_sof txf_eof txf_size* txf_err txf_valid}  left:4-60
  {rxf_*}                                                  left:64-120
  {dropq_*}                                                bottom:20-330
  {evt_rx_frame evt_hec_error evt_fcs_error evt_stomped evt_cut evt_ttl_expired evt_strip} bottom:340-400
  {scan_in* scan_out*}                                     bottom:410-440
  {addq_*}                                                 bottom:500-890
  {txf_ready txf_count* txf_reset}                         right:4-16
  {trs_out_*}                                              right:20-320
  {wrp_out_*}                                              right:330-530
  {core_clk}                                               right:540-555
  {wrp_in_*}                                               right:560-750
  {trs_in_*}                                               right:760-1075
  {cfg_* prot_* evt_tx_frame evt_*_full evt_drop_* bist_* rst_n bist_rst_n scan_en test_mode} top:842-945
}

# power grid
set supply_check_options {}
# Metal5 straps run east to west across the SRAMs' Metal4 supply pins; the supply pins are TopMetal1 straps.
set pdn_rail_width 0.44
set pdn_metal5_width 1.2
set pdn_metal5_pitch 12.0
set pdn_topmetal1_width 5.0
set pdn_topmetal1_pitch 75.6
set pdn_topmetal1_offset 13.6

# placement
set signal_layers Metal2-Metal5
set place_density 0.62
set scan_band 40.0
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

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

# clock tree and repair
# Liberty's fanout limit of 8 holds on clock nets too, so no leaf cluster may be larger.
set cts_cluster_size 8
set cts_max_skew 0.3
set setup_margin 0.2
# Sign-off extracts with 12% more capacitance at the slow corner and 12% less at the fast one than the
# flow's rules, so repairs keep that share of each load and slew limit, and 0.1 ns of hold.
set hold_margin 0.1
set limit_margin 15

# routing
# The SRAMs block Metal2 to Metal4 over their whole width, so the east strip is the only way north and
# south. Metal2 keeps 30% for cell pins, the other layers carry the strip and the channel mouths.
set route_adjustments {Metal2 0.3 Metal3 0.15 Metal4-Metal5 0.05}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_time_limit 3600
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/rcx_patterns.rules
