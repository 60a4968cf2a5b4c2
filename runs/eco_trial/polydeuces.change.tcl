# metal revision 1, and the east degrade status from a register that needs two equal samples
set change {
  {driver {pin {u_regs.u_revision.g_bit[0].u_low/L_LO}} {u_regs.u_revision.g_bit[0].u_high} L_HI}
  {gate degrade_and andor {A1 {pin {u_protection.u_sync_status.q[2]$_DFF_PN0_/Q}}
    A2 {pin {u_protection.pins_last[2]$_DFF_PN0_/Q}}}}
  {gate degrade_flop flop {D {gate degrade_and/X} RESET_B {pin {u_protection.pins_last[2]$_DFF_PN0_/RESET_B}}}
    {u_protection.status_degrade_east$_DFF_PN0_}}
  {move _22851_ A1 {gate degrade_flop/Q}}
}
