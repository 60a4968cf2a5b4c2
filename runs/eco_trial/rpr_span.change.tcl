# the frame event leaves a register of its own, and none comes in test mode
# The register takes the span reset from a primary queue leaf, because the egress register's leaf
# already has the eight loads that the fanout limit allows.
set change {
  {gate test_off inv {A {pin test_mode_buffer4207/X}}}
  {gate event_and andor {A1 {pin {u_egress.evt_tx_frame$_DFF_PN0_/Q}} A2 {gate test_off/Y}}}
  {gate event_flop flop {D {gate event_and/X} RESET_B {pin {u_ptq.frame_class[0]$_DFFE_PN0P_/RESET_B}}}
    {evt_tx_frame$_DFF_PN0_}}
  {move output3987 A {gate event_flop/Q}}
}
