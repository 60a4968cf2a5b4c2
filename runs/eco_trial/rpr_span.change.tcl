# the frame event leaves a register of its own, and none comes in test mode
set change {
  {gate test_off inv {A {pin test_mode_buffer4121/X}}}
  {gate event_and andor {A1 {pin {u_egress.evt_tx_frame$_DFF_PN0_/Q}} A2 {gate test_off/Y}}}
  {gate event_flop flop {D {gate event_and/X} RESET_B {pin {u_egress.evt_tx_frame$_DFF_PN0_/RESET_B}}}
    {evt_tx_frame$_DFF_PN0_}}
  {move output3901 A {gate event_flop/Q}}
}
