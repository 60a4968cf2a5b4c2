Release 1.6: core rings spaced for TM2.bR, and a TTL case
=========================================================

Release 1.6 repairs a breach of the kit's recommended TopMetal2 rule TM2.bR at the top and adds two
checks that release 1.5 lacked: an own DRC deck for that rule in sign-off at both levels, and a case
bench that sends transit frames at every bit of the TTL. The RTL did not change. The partition's
layout is the same file as release 1.5's, and the top was laid out again from its power grid on.

TopMetal2 beside wide lines
---------------------------

TM2.bR asks for 5 um of TopMetal2 space beside a line over 5 um wide where the two run side by side
for more than 50 um. The core ring's rows were 10 um wide and 2 um apart, and on the south and north
edges they run on TopMetal2 for 2,314 um. That gave two markers, one for each edge, centred at
(1493.04, 336.04) and (1493.04, 2650.16) um.

Sign-off did not report them, and neither did the kit's deck run on its own with its recommended rules
on (its ``topmetal2`` table, no marker, on the top's GDS rebuilt at 273a37e, whose flow figures equal
release 1.5's). The deck measures the rule as a separation between TopMetal2 and its wide lines, and
that measure leaves out the space between two wide lines: on the negative test's layout below, the same
measure marks the wide and narrow pair and not the two wide lines. ``checks/tm2_wide_space.drc`` measures every TopMetal2 space under 5 um over a run of more than
50 um and keeps those that touch a wide line (over 5 um, taken as the shapes that survive a 2.5 um
shrink and grow). It runs in sign-off as an own deck of both levels (item ``own/tm2_wide_space``):

=============================== ============= ===========================================
GDS                             markers       place
=============================== ============= ===========================================
release 1.5 top (6fe019f)       2             (335.9, 335.04) to (2650.18, 337.04) and
                                              (335.9, 2649.16) to (2650.18, 2651.16)
release 1.6 top (bbd0c10)       0
release 1.5 and 1.6 partition   0
=============================== ============= ===========================================

It takes 6 s on the top's GDS. ``make tm2-space-selftest`` draws six pairs of lines: two that break
the rule (two 10 um lines 2 um apart over 200 um, and a 10 um and a 5 um line 4.99 um apart over 100
um) and four that come near it (a space of exactly 5 um, two lines of exactly 5 um, runs of exactly 50
um and of 40 um). It requires one marker on each of the first two and none elsewhere, and runs in CI
and in ``make signoff``.

The repair narrows the two rings from 10 to 8.5 um and spaces them 5 um apart. The outer ring's edge
stays where it was, 26.5 um from the core, within the 30 um between the pad cells and the core. The
placement and the clock tree came out the same as release 1.5's. The global route and the repairs after
it differ, and the cause of that difference was not traced.

TTL case
--------

Every earlier test passed with the TTL expiry compare cut to bits 6 to 1 (``ttl[6:1] == 7'd0``), which
strips transit frames of TTL 128 and 129 as well.
``checks/ttl_tb.sv`` sends 40 frames on each ringlet with TTL 0 to 5, 8, 9, 16, 17, 32, 33, 64, 65,
126 to 129, 254 and 255, twice each, and judges them at the far span's transmit pins: every frame with
TTL 2 or more leaves once, whole, with TTL one less and a good HEC, none with TTL 0 or 1 leaves, and the
``rx_frames``, ``ttl_expired``, ``stripped``, ``hec_errors`` and ``tx_frames`` counters count exactly
that.

=================================== ===================================================================
Design                              ``ttl`` verdict
=================================== ===================================================================
RTL                                 TTL PASS 40 transit frames on each ringlet, TTL 0 to 255
copy with ``ttl[6:1]``              TTL FAIL 8 checks failed, first: ringlet 0 TTL 128: passed 0 of 2
=================================== ===================================================================

The copy is ``make ttl-selftest``, which runs with the other cases' negative tests in CI and in ``make
signoff``. Other one-line faults of the transit unit's TTL logic, run once by hand and not kept as
make targets, each failed the bench as well: the compare cut to bits 7 to 2, ``ttl <= 2``, ``ttl ==
0``, each compare bit from 1 to 6 left out, a decrement by two, and the HEC update with a TTL bit
left out. The bench runs on the RTL only, like the other cases, and does not combine a TTL with the
other rows of the strip table (a group frame, the node's own address, a bad HEC or FCS).

Sign-off
--------

``make signoff`` from a clean checkout at bbd0c10, build folder empty, at 8 threads, exited 0 in 39
minutes. Both levels gave SIGNOFF PASS, the partition with 28 checks and the top with 29. Flat timing
passed in every mode and corner, and every project script with its negative test passed, the ``ttl``
case and the wide-line deck's included::

    SIGNOFF PASS rpr_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS polydeuces: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    FLAT func slow_1p08V_125C setup 0.183 ns hold 0.286 ns
    FLAT shift fast_1p32V_m40C setup 17.233 ns hold 0.082 ns
    TTL PASS 40 transit frames on each ringlet, TTL 0 to 255: every frame with TTL 2 or more left once, ...
    worst unwrapped: 7 core cycles, limit 8
    worst wrapped: 8 core cycles, limit 8

The top's drc check holds the item ``own/tm2_wide_space`` (1 rule ran, no marker) beside the kit's
deck. The verdict lines are in ``signoff_excerpts.rst``.

Figures that moved
------------------

The partition's figures are those of release 1.5. At the top:

================================== ================ ================
Top                                release 1.5      release 1.6
================================== ================ ================
setup slack, slow (ns)             +0.337           +0.311
hold slack (ns)                    +0.059           +0.081
flat timing setup, hold (ns)       +0.183, +0.059   +0.183, +0.082
flow's final setup, hold (ns)      +0.453, +0.104   +0.435, +0.110
overflow at global route           315              396
cell area (um2)                    731,366          731,205
wire length (um)                   3,359,163        3,375,405
power at the workload (mW)         77.00            77.00
core power (mW)                    23.81            23.81
clock pin slew, typical (ps)       129.9            123.3
IR drop, worst rail                0.28% (3.4 mV)   0.31% (3.7 mV)
spare share of logic cells         1.99%            1.99%
================================== ================ ================

The worst setup path is still the ``add_ready`` output against ``add_clk``. The worst hold is in the
shift mode at the fast corner, from a counter bit of ``u_regs`` to a read register's scan input. The IR
drop rose with the narrower rings and stays far inside its 2% share. Wrap (20,584 ns), isolation
(20,642 ns), the line rate (622.08 Mb/s, no class A lost), the chains (2,903 and 2,904 flops), the
cut-through (7 and 8 core cycles), the mutant survivors and the coverage are those of release 1.5.

Also run, and not run
---------------------

- ``make signoff-release`` on the same build passed under the release bars (29 and 30 checks, each
  level's figures equal to the record, 24 minutes beside the extra DRC run).
- ``make drc-extra`` on the top's GDS (6 jobs within 20 GB) ended in 63 minutes with no hand step: 576
  Pad.kR and 6 Pad.d1R markers in 2 of 272 rules, the bond pad markers of releases 1.3 to 1.5. The
  ring change added none.
- The equivalence proofs of ``make equiv-rpr_span`` and ``make equiv-polydeuces`` were not run again:
  the RTL and the synthesis script did not change since release 1.5, and synthesis gave the same cell
  counts (20,741 and 9,187). Sign-off's ``equiv`` and ``rtl``
  checks ran on the new top netlist and left the same 16 compare points of ``u_client_add.hec`` to
  random cycles.
- ``.ci/run`` on a clean checkout of 7177792, with an empty home folder, passed in 8 minutes 49
  seconds, the ``ttl`` case, its negative test and ``make tm2-space-selftest`` included.
- The ID stays 0x52505250: no masks have been made from release 1.5, so the revision byte did not
  step (Polydeuces-RPR integration notes, Metal-only changes).
- The kit's deck and this project's deck differ on TM2.bR between two wide lines. The project's
  deck was checked against the six pairs of its negative test and the two layouts above, not against
  another tool.
