Metal-only ECO trial on release 1.3
===================================

The ECO stage was tried once at each level on copies of release 1.3's routed databases, those of the
clean ``make signoff`` at 95eda52. The change is not released. It is the change of release 1.2's trial
taken over to the new layouts: a small logic change at each level that needs spare gates and a spare
flop, and at the top a step of the metal revision.

=========== ==================================================================================================
Level       Change (``runs/eco_trial/rtl.patch``)
=========== ==================================================================================================
rpr_span    ``evt_tx_frame`` leaves a register of its own, and none comes in test mode:
            ``evt_tx_frame <= evt_tx_frame_egress && !test_mode``
polydeuces  the east degrade status needs two equal samples and leaves a register:
            ``status_degrade_east <= pins[2] && pins_last[2]``; the metal revision steps to 1 (ID 0x52505231)
=========== ==================================================================================================

The patch sets ``METAL_REVISION`` in ``rtl/reg_file.sv`` to 1 and the benches' ``CHIP_ID_HEX`` define
in ``design.json`` and ``designs/rpr_span.json`` to 52505231. The change files
(``runs/eco_trial/rpr_span.change.tcl``, ``runs/eco_trial/polydeuces.change.tcl``) give the gates, pins
and nets by the names of the release 1.3 layouts. The run was::

    git apply runs/eco_trial/rtl.patch
    make eco-rpr_span ECO_CHANGE_rpr_span=runs/eco_trial/rpr_span.change.tcl FLOW_THREADS=4
    make eco-polydeuces ECO_CHANGE_polydeuces=runs/eco_trial/polydeuces.change.tcl FLOW_THREADS=4
    make eco-compare-rpr_span eco-compare-polydeuces
    make equiv-rpr_span EQ_NETLIST=final.v EQ_REMOVE_PORTS=scan_out SYNTH_THREADS=4
    make -o build/rpr_span/6_finish.odb -o build/polydeuces/7_finish.odb build/polydeuces/synth.v SYNTH_THREADS=4
    signoff run signoff/rpr_span.toml --only equiv,rtl,slack,electrical,drc,lvs -j 2 --out build/signoff/eco_span
    signoff run signoff/polydeuces.toml --only equiv,rtl,slack,electrical -j 2 --out build/signoff/eco_top

The patch and the change files apply at commit 95eda52 and to its layouts. Later releases change the
ID and the layouts, so they no longer apply there, and neither build nor CI runs them.

The copied release layouts were kept from being rebuilt from the changed RTL with make's ``-o`` on
``6_finish.odb`` and ``7_finish.odb``. The partition's synthesis ran again under ``equiv-rpr_span``, and
the top's was run by hand, so that sign-off compares the ECO layouts with netlists of the changed RTL.

Cells used
----------

=========== ============== ===================== =============================================== ========
Level       New gate       Spare                 Joined                                          Distance
=========== ============== ===================== =============================================== ========
rpr_span    inverter       ``spare_g9_inv_0``    ``test_mode`` (buffered)                        139.0 um
rpr_span    AND            ``spare_g10_andor_0`` egress event register, inverter                 141.1 um
rpr_span    register       ``spare_g1_flop_0``   AND, span reset at the primary queue's leaf;    83.5 um
                                                 drives the port buffer, renamed
                                                 ``evt_tx_frame$_DFF_PN0_``
polydeuces  revision bit 0 ``g_bit[0].u_high``   takes over the bit's net from ``u_low``         0
polydeuces  AND            ``spare_g43_andor_0`` ``pins[2]``, ``pins_last[2]``                   41.4 um
polydeuces  register       ``spare_g58_flop_0``  AND, protection reset; drives the read mux,     37.8 um
                                                 renamed
                                                 ``u_protection.status_degrade_east$_DFF_PN0_``
=========== ============== ===================== =============================================== ========

The AND is the AND-OR cell with its OR input left on the tie. The spare flops were already clocked by
a leaf of the core clock tree. Distance is from the spare to the middle of the existing cells it joins,
which for the registers is the cell whose reset net they take.

The partition's register takes the span reset from the leaf of ``u_ptq.frame_class[0]`` (6 loads
before, 7 after). The first run took it from the egress event register's own leaf, as release 1.2's
change file did, and sign-off's electrical check failed on all nine mode and corner items::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer2265/X 9 (at most 8)

That leaf already drove eight pins in release 1.3. The other checks of that run passed, with setup
+0.028 ns. With the new reset pin the register went to ``spare_g1_flop_0`` instead of
``spare_g10_flop_0``.

Neither change uses the spare clock gate (``spare_g7_cgate_0`` in the partition, ``spare_g16_cgate_0``
at the top). The gate gives a group of registers a gated clock once its enable is cut from the tie, but
both new registers load on every cycle and have no enable, and *Polydeuces-RPR specification* (Clock
gating and power) gates only groups of 8 bits or more. Nor can the gate stand in for the AND, because
its output is a clock. Both spare gates stay free, with the enable on its tie and the output open.

Layout
------

Every cell was locked, 27,925 in the partition and 175,648 at the top, and the placement after the
change equals the placement before it, cell by cell. The stage routed again the nets that the change
touched: 10 in the partition (the new nets, the tie nets that the spares left and the nets whose loads
moved) and 9 at the top. The router left no marker, the wiring check no fault and the antenna check no
violation. The stage took about 12 s at the partition, the abstract views included. At the top the
streaming, the seal ring and the fill took nearly all of the 13 minutes.

A net-by-net comparison of the DEF files shows that the detailed router also rerouted nets that it was
not given. In the partition 48 more nets changed, among them the clock leaf ``clknet_leaf_66_core_clk``
of the new register and ``_02874_``, the last net of the worst setup path. At the top 2 more changed,
the new register's clock leaf ``clknet_leaf_229__01021_`` and ``u_regs.cfg_stq_threshold[1]``. All of
these are on metal and via layers only.

``make eco-compare-<level>`` against the base GDS:

=========== ======================== ============================================================
Level       Base layers              Metal and via layers (information only)
=========== ======================== ============================================================
rpr_span    all 10 present equal     Metal1 equal; Metal2 89.8, Metal3 88.9, Metal4 337.4, Metal5
                                     101.6 um2 of XOR; Via1 to Via4 differ; TopMetal1 equal
polydeuces  all 17 present equal     Metal1 equal; Metal2 469.6, Metal3 1,461.3, Metal4 985.5,
            (Activ and GatPoly fill  Metal5 2,483.4 um2 of XOR, most of it metal fill that
            included)                follows the new wires and the partitions' changes; TopMetal1
                                     and 2 equal
=========== ======================== ============================================================

The top's GDS holds the changed partition twice, so each change in the partition shows up at both of
its places in the top's XOR.

Equivalence
-----------

The partition's ECO netlist against the changed RTL, ``make equiv-rpr_span EQ_NETLIST=final.v
EQ_REMOVE_PORTS=scan_out``::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The top's equivalence rests on sign-off's ``equiv`` and ``rtl`` below, as in release 1.2's trial.

Sign-off of the ECO layouts
---------------------------

Each level was signed off in the worktree with the changed RTL, its synthesized netlist as
``files.synth`` and the ECO layout as the final one, limited to the checks below.

=========== ============ ========= ========================================================================
Level       Check        Result    Notes
=========== ============ ========= ========================================================================
rpr_span    equiv        PASS      6 of 6, final against synthesized, ``scan_en`` = 0
rpr_span    rtl          PASS      7 of 7; 37 of 8,414 compare points on random cycles
rpr_span    slack        PASS      63 of 63; setup +0.021 ns, hold +0.105 ns
rpr_span    electrical   PASS      28 of 28
rpr_span    lvs          PASS      10 of 10, SRAM a black box
rpr_span    drc          PASS      3 of 3, SRAM a black box, density not checked
polydeuces  equiv        PASS      6 of 6, ``scan_en`` and ``test_mode`` = 0
polydeuces  rtl          PASS      7 of 7; 16 of 22,507 compare points on random cycles
polydeuces  slack        PASS      69 of 69; setup +0.737 ns, hold +0.086 ns, partition by its views
polydeuces  electrical   PASS      28 of 28
=========== ============ ========= ========================================================================

::

    SIGNOFF PARTIAL rpr_span (not signed off): 6 passed; not run: lock, design, bench, coverage, ...
    SIGNOFF PARTIAL polydeuces (not signed off): 4 passed; not run: lock, design, bench, coverage, ...

Against release 1.3's own sign-off, the top's setup slack is +0.737 ns against +0.734 ns, and both
levels' hold slack is unchanged. The partition's worst setup path (``u_stq.open_free[1]`` to
``u_stq.u_ram2.read_issued``) lost 0.020 ns, from +0.040 to +0.021 ns, because its last net, one of
those that the router moved, now has 328.2 fF against 323.3 fF.

Neither run is a sign-off. The top's drc and lvs (about 25 minutes each) were left out, so the top's
ECO GDS has no DRC or LVS verdict, and its antenna check is only the stage's own. The bench, gatesim,
coverage, mutants, antenna, routing, clocks, levels, goals and record checks were run at neither
level. The partition's run is the second one, after the fanout failure described above.

Release 1.2
-----------

Release 1.2's trial gave the same outcome on the checks that both trials ran: the same gates on spares
of the same kinds, every base layer of both GDS files equal, the partition's ECO netlist equivalent to
the changed RTL, and every check of the layout and of the function passing. Its top used the same
spares (``spare_g43_andor_0`` and ``spare_g58_flop_0``, then 70.9 and 89.3 um from their pins), and its
partition used ``spare_g9_inv_1``, ``spare_g2_andor_0`` and ``spare_g2_flop_0`` with the egress
register's reset net, which then had room for the new load. That trial ran every sign-off check at both
levels, and both runs failed only on ``record`` (the top also on ``levels`` because of it), since the
scratch checkout compared its figures with release 1.1's. Its record counts only the nets that the
stage routed again, and whether its router moved others as well was not looked at. Its patch also
edited the benches' ID constants, which now come from the design files.
