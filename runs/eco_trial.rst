Metal-only ECO trial on release 1.2
===================================

The ECO stage was tried once at each level on copies of release 1.2's routed databases (a checkout at
7e5ebc2, whose layouts are those of the release). The change is not released. It is a small logic change
at each level that needs a spare gate and the spare flop, and at the top a step of the metal revision:

=========== ==================================================================================================
Level       Change (``runs/eco_trial/rtl.patch``)
=========== ==================================================================================================
rpr_span    ``evt_tx_frame`` leaves a register of its own, and none comes in test mode:
            ``evt_tx_frame <= evt_tx_frame_egress && !test_mode``
polydeuces  the east degrade status needs two equal samples and leaves a register:
            ``status_degrade_east <= pins[2] && pins_last[2]``; the metal revision steps to 1 (ID 0x52505221)
=========== ==================================================================================================

The patch also steps the benches' expected ID. The change files (``runs/eco_trial/rpr_span.change.tcl``,
``runs/eco_trial/polydeuces.change.tcl``) give the gates by the names of the routed layout. The run was::

    git apply runs/eco_trial/rtl.patch
    make eco-rpr_span ECO_CHANGE_rpr_span=runs/eco_trial/rpr_span.change.tcl FLOW_THREADS=4
    make eco-polydeuces ECO_CHANGE_polydeuces=runs/eco_trial/polydeuces.change.tcl FLOW_THREADS=4
    make eco-compare-rpr_span eco-compare-polydeuces
    make equiv-rpr_span EQ_NETLIST=final.v EQ_REMOVE_PORTS=scan_out
    signoff run signoff/rpr_span.toml; signoff run signoff/polydeuces.toml

Cells used
----------

=========== ================ =================== ======================================= ========
Level       New gate         Spare               Joined                                  Distance
=========== ================ =================== ======================================= ========
rpr_span    inverter         ``spare_g9_inv_1``  ``test_mode`` (buffered)                138.4 um
rpr_span    AND              ``spare_g2_andor_0`` egress event register, inverter         140.2 um
rpr_span    register         ``spare_g2_flop_0`` AND, egress reset; drives the port       132.9 um
                                                 buffer, renamed ``evt_tx_frame$_DFF_PN0_``
polydeuces  revision bit 0   ``g_bit[0].u_high`` takes over the bit's net from ``u_low``   0
polydeuces  AND              ``spare_g43_andor_0`` ``pins[2]``, ``pins_last[2]``           70.9 um
polydeuces  register         ``spare_g58_flop_0`` AND, protection reset; drives the read  89.3 um
                                                 mux, renamed ``u_protection.status_degrade_east$_DFF_PN0_``
=========== ================ =================== ======================================= ========

The AND is the AND-OR cell with its OR input left on the tie. The spare flops were already clocked by
the core clock tree. Distance is from the spare to the middle of the existing cells it joins.

Layout
------

Every cell was locked, and the placement after the change equals the placement before it, cell by cell.
Nine nets were routed again at each level (the new nets, the tie nets the spares left and the nets
whose loads moved). The router left no marker, the wiring check no fault and the antenna check no
violation. The stage itself took 16 s at the partition and about 15 s at the top; streaming, the seal
ring and the fill took most of the top's 13 minutes.

``make eco-compare-<level>`` against the base GDS:

=========== ======================== ============================================================
Level       Base layers              Metal and via layers (information only)
=========== ======================== ============================================================
rpr_span    all 10 present equal     Metal1 equal; Metal2 to Metal5 and Via1 to Via4 differ
                                     (Metal2 26.0 um2 of XOR)
polydeuces  all 17 present equal     Metal1 equal; Metal2 223.7, Metal3 3,460.4, Metal4 1,151.4,
            (Activ and GatPoly fill   Metal5 3,704.2 um2 of XOR, most of it metal fill that follows
            included)                 the new wires; TopMetal1 and 2 equal
=========== ======================== ============================================================

Equivalence and simulation
--------------------------

The partition's ECO netlist against the changed RTL, ``make equiv-rpr_span EQ_NETLIST=final.v
EQ_REMOVE_PORTS=scan_out``: EQUIVALENT, exit 0. The top's ECO netlist with the same target and
``scan_en`` and ``test_mode`` held at 0 ended NOT-EQUIVALENT (exit 1) on the ``drop_data`` pads; the
released top netlist gives the same result with that job, so the target does not serve routed top
netlists (the pads' test paths), and the top's equivalence rests on sign-off's ``equiv`` and ``rtl``
below.

Sign-off of the ECO layouts
---------------------------

Each level was signed off in the scratch checkout with the changed RTL, its synthesized netlist as
``files.synth`` and the ECO layout as the final one.

rpr_span: 27 checks pass, among them equiv (final against synthesized, register by register), rtl
(against the changed RTL; 36 of 8,402 compare points on random cycles), gatesim (the bench on the ECO
netlist from every start, 20 of 20), bench, drc with the kit's extra rules, lvs, antenna, slack (setup
+0.224 ns, hold +0.083 ns) and electrical. ``record`` fails: the scratch checkout compared with release
1.1's record, and the changed RTL synthesizes to 8,808 cells against 8,558 (resynthesis, not the ECO
netlist, which has the release's cells and three spares). Verdict SIGNOFF FAIL on that check alone.

polydeuces: 28 checks pass, among them equiv, rtl (16 of 22,495 compare points on random cycles), gatesim
(the bench on the ECO netlist, 20 of 20), bench, drc, lvs, antenna, routing, slack (setup +0.840 ns, hold
+0.079 ns), electrical, clocks and goals. Two fail: ``levels``, because the partition's run above
failed on its record, and ``record``, compared with release 1.1's (the wrap time of the new bench cases,
the wire length, and 36,596 excepted endpoints against 36,600). Verdict SIGNOFF FAIL on those two.

Neither level's run is a sign-off: both fail on a record that the scratch checkout did not update for
the change. Every check of the layout and of the function passes on the ECO layouts.

Repeat on the second release run
--------------------------------

Release 1.2 was signed off again at 29c8d9e, with the top's rows filled by the wide filler cells first
(``release_1_2.rst``). After that run's release checks, the top's stage was run once more on its build,
with the same change file and without the RTL patch. It took the same spares (``spare_g43_andor_0``
70.9 um, ``spare_g58_flop_0`` 89.3 um), locked all 179,503 cells and routed 9 nets again, and the
router, wiring and antenna checks found nothing. ``make eco-compare-polydeuces`` passed with all 17 base
layers present equal. Metal1, TopMetal1 and TopMetal2 were equal, and Metal2 to Metal5 differed by
171.7, 3,392.2, 387.5 and 2,334.8 um2 of XOR. The RTL patch, the equivalence and the sign-off of the ECO
layout were not repeated. A run of the stage on a trial layout with the bond pads moved 4 um out and
strips on the pads' nets (taken back, ``release_1_2.rst``) gave the same spares and also passed the
comparison.
