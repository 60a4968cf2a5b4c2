Chip clock trees and routing: first routed run
==============================================

The top's clock tree, global route, detailed route and finish stages run from
``build/polydeuces/3_place.odb`` as ``make polydeuces-cts``, ``polydeuces-grt``, ``polydeuces-route`` and
``polydeuces-finish``, and ``make runs/polydeuces_route.png`` draws the picture. From the tree on, each
session times four scenes: the func and shift modes at the slow and the fast corner (bist has the
constraints of func). The tree is built with leaf clusters of 8 and a skew bound of 0.15 ns, and setup and
hold are repaired behind the tree, on the global routes and on the extracted wires after the first detailed
route, with 0.1 ns of hold in hand. The partitions are read through the abstract and the timing views of
their placement, so every figure across their edge is an estimate until the routed views replace them.

.. image:: polydeuces_route.png

Congestion
----------

The first global route of the tree stage overflowed by 33,507 tracks, nearly all of it vertical, in the
120 um central channel and at its north end where it meets the north strip. Two causes were found in the
nets of the placement:

- Of the 938 nets that joined the north strip to cells in the channel, 887 were driven by or drove
  buffers: the design repair's buffers, the scan enable tree and the reset tree. The legalizer keeps every
  cell that is not a member out of a region, so the buffers of nets inside the north strip stood below it,
  in the channel's mouth. Each cell that feeds only members of a region now joins its group before every
  legalization, unless a partition's output drives it, and each reset tree gives the loads in the north
  strip a branch of their own, because a tree by location mixed them with loads south of the partitions.
- About 300 pins of each partition face the channel (294 on its inner edge, 92 on the top edge next to
  it), and the partitions block Metal1 to Metal5. The channel is widened to 300 um by moving each partition
  90.24 um outwards, which leaves 92 um columns beside them, and Metal2 keeps 70% of its tracks for global
  routing instead of 35%.

==== ========= ============== ======================== ==================
Run  Channel   Metal2 adjust  Buffers of north strip   Overflow (tracks)
==== ========= ============== ======================== ==================
1    120 um    0.65           outside the region       33,507
2    300 um    0.65           outside the region       6,745
3    300 um    0.30           outside the region       1,980
4    120 um    0.30           joined to the region     16,987
5    300 um    0.30           joined to the region     182
6    300 um    0.30           joined to the region     238
==== ========= ============== ======================== ==================

Run 6 is the committed flow, with the output registers placed beside their pads. Its global route ends
above the adjusted capacity only::

    [INFO GRT-9010] 195 gcell edges exceed the adjusted capacity by 238 tracks; all have free tracks.

The detailed route closes in 17 s with no marker (688, 105, 65, 23, 14, 1, then 0), and again after the
repair on extracted wires (399, 25, 32, 3, 1, then 0). An early sign-off routing check failed because the
bond pads carry every port on TopMetal2 (``top_layer: 75 nets above Metal5``). Each signal port is now drawn
on its pad cell's own pin on Metal5, where the pad's metal joins the bond pad, and the check passes. The
router reported no marker at the pad ring in any run.

Antennas: the partitions' abstract has no antenna values, so 2,103 ``sg13g2_antennanp`` diodes stand beside
the partitions' inputs and beside each gate that their outputs drive. The router added 219 jumpers and one
diode, and ``check_antennas`` and ``check_wiring`` find nothing.

Timing
------

====================== ============== ============== ============== ==============
Stage                  Setup, func    Hold, func     Setup, shift   Hold, shift
====================== ============== ============== ============== ==============
Placement (ci flow)    +0.27 ns       -0.59 ns       not timed      not timed
Placement, run 6       +0.61 ns       -0.54 ns       not timed      not timed
Clock tree             +0.075 ns      +0.101 ns      -4.691 ns      +0.098 ns
Global route           +0.270 ns      +0.098 ns      -4.607 ns      +0.098 ns
Extracted, unrepaired  +0.686 ns      +0.071 ns      -4.360 ns      +0.071 ns
Final, extracted       +0.526 ns      +0.117 ns      -4.360 ns      +0.110 ns
====================== ============== ============== ============== ==============

Setup is read at the slow corner and hold at the fast one. Hold at the placement is unrepaired and its
clocks are ideal. The repairs add 1,105 hold buffers: 327 behind
the tree, 137 on the global routes and 641 on the extracted wires. The worst setup ends in func at the slow
corner are the reset release of a protection status synchronizer (``u_protection.u_sync_status.meta[1]``,
+0.53 ns), the add queue's SRAM read (``u_client_add.u_steer_ram.dout[63]``, +0.91 ns) and ``add_ready``
(+0.69 ns).

The extraction counts the metal of each bond pad and of the pad cell's pin as wire on the port's net,
1.64 pF on ``core_clk``, which the pad's Liberty pin already holds and sign-off does not extract. With it,
every port read about 0.9 ns late at the slow corner and ``add_ready`` missed::

    add_clk (in)                    1.078     without the port nets    0.152
    u_clkmux_add.u_cell/X           1.810                              0.862
    u_add_admission.add_ready/CLK   2.679                              1.731
    u_pad_add_ready/pad             7.878     (11.6 pF)                6.689   (10 pF)
    slack                          -0.592                             +0.686

The flow now reads the extracted wires without the 75 port nets. The three shift misses are the forwarded
clock outputs only: in shift the constraints time ``east_tx_clk``, ``west_tx_clk`` and ``drop_clk`` as data
against ``core_clk`` with 16 ns of output delay, so their falling edge at 20 ns must reach the pins by
22.8 ns, which the 4.5 ns output pad alone passes.

Clock trees
-----------

The tree stage builds 1,477 buffers for ``core_clk``, whose tree reaches every register through the five
clock muxes, and two buffers before each mux. ``make build/polydeuces/7_finish.clocks.rpt`` reads the
arrivals at every register, one session a scene, and counts the 2,321 registers of each partition at its
clock pin plus the insertion delay of its view (zero in the placement views). Late arrivals, extracted, in
ns:

============= ============ =============== ====== ========= ======= ======== ======
Clock         Scene        Registers       SRAMs  Earliest  Mean    Latest   Skew
============= ============ =============== ====== ========= ======= ======== ======
core_clk      func, slow   4,702 + 4,642   3      1.828     2.295   3.021    0.971
core_clk      func, fast   4,702 + 4,642   3      0.786     1.020   1.315    0.435
spi_sck       func, slow   84              0      1.531     1.794   1.833    0.111
line_clk      func, slow   342             0      1.491     1.738   1.790    0.112
east_rx_clk   func, slow   607             0      1.289     1.499   1.558    0.104
west_rx_clk   func, slow   607             0      1.195     1.429   1.517    0.167
add_clk       func, slow   616             0      1.535     1.808   1.887    0.160
core_clk      shift, slow  6,958 + 4,642   3      1.828     2.283   3.021    0.971
============= ============ =============== ====== ========= ======= ======== ======

The earliest column is the earliest early arrival. Both ends of the ``core_clk`` spread are register file
counters behind clock gates (``u_regs.ringlet_count[809]`` at 2.05 ns, ``[322]`` at 3.02 ns); 98% of its
registers lie between 2.07 and 2.95 ns. The tool's own figure (``report_clock_skew``) counts each
partition as one sink.

Sign-off trial
--------------

``signoff run signoff/polydeuces.toml --only`` with the layout and timing checks that need no GDS ran on
run 6's DEF into ``build/signoff/polydeuces.trial``.

Placement, antenna, grid, macros, routing, parasitics, corners, clocks, constrained, exceptions and sdc
pass. Two checks fail:

============= ===========================================================================================
Check         Failing items
============= ===========================================================================================
slack         hold at the partitions' inputs, 99 ends of ``u_span_east`` and 2 of ``u_span_west``, worst
              ``u_mbist.bist_data`` to ``u_span_east/bist_data``: -0.290 ns fast, -0.104 ns typical, in
              func, bist and shift; output setup of the three forwarded clocks in shift: -4.58 ns slow,
              -1.60 ns typical, -0.14 ns fast
electrical    33 output pads over their slew limit (3.75 ns against 1.2 ns at the slow corner) and their load
              limit (the board's 10 pF); ``u_span_east/core_clk`` and ``u_span_west/core_clk`` slew, 1.38
              and 0.93 ns against 0.38 ns at the fast corner
============= ===========================================================================================

A run of ``power`` and ``ir`` alone (``build/signoff/polydeuces.ir``) passed: 88.6 mW on the workload at
the typical corner, of which 56.0 mW in the pads, and a static drop of 0.75% on VDD and 1.32% on VSS against
the 2.0% limit, both worst at the buffer beside the west partition's clock pin. It ran while the flow was
run again, and its recorded DEF is run 6's, but the DEF was rewritten during the run, so these figures
are to be taken again.

The partitions' placement views give their clock pin 3.9 pF, the unbuffered clock net inside, which a
``sg13g2_buf_16`` beside the pin drives with a 0.9 to 1.5 ns edge. That edge sets the slew misses at the
two pins and the hold misses at the partitions' inputs, and it goes with the routed views. The flow reads
the worst of them at +0.12 ns. The 22 um wire from that buffer to the east pin climbs to Metal5 and back
through eight vias, which the flow's extraction counts at 2 ohm each: with 4.5 pF behind them it gives the
wire about 0.1 ns, where sign-off's extraction gives it 0.54 ns.

Not done or not checked
-----------------------

- GDS: the partition has no GDS yet, so ``make polydeuces-gds`` was not run. Streamed with a stand-in
  partition cell, the DEF of an earlier run gave 542,746 instances and 364,722 vias of 31 kinds, each as
  many as the DEF places, and the kit's seal ring script gave a 2,986 um ring on its own. DRC, LVS and the
  whole sign-off run were not run.
- The forwarded clock outputs in shift and the pads' board load need the constraints and the sign-off
  configuration, not the layout.
- The gated branches of the register file spread ``core_clk`` by about 0.95 ns; timing meets, but the tree
  is not balanced there.
- The tree and the repairs must run again on the partitions' routed views. The partition's trial outline of
  950 x 1,080 um would leave 2 x 950 + 300 = 2,200 of the 2,285 um core width, so the channel or the core
  then has to be planned anew.

Routed partition views and the 950 um partitions
------------------------------------------------

The partition was then routed at 950 x 1,080 um (*Partition routing* run record), and the top took its
routed abstract and per-corner views. Each partition moved 25 um outwards, which leaves 251 um between
them and 67 um side columns, and 43 um up, so that the north strip keeps its 300 um. Global route ended
594 tracks over the adjusted capacity (27 gcell edges short of free tracks), and the detailed route closed
with no marker. The shift constraints now make the transmit clock outputs generated clocks of
``core_clk``, which the line clock mux forwards in shift, and the sign-off configuration lists the output
pads' board pins.

A sign-off run on that layout (``build/signoff/polydeuces.full``) passed slack in every mode and corner,
LVS, IR (VDD 0.78%, VSS 0.75%), routing, antenna, grid and electrical, and failed the clock pin slew at the
typical corner: 447 register clock pins in the north strip at up to 204.7 ps, against 150 ps, on leaves
driven by ``sg13g2_buf_2``. The trees are now built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with a
clock net repair after them. That run (``build/signoff/polydeuces.layout2``) passed the clock checks, and
the later clocks cost ``add_ready`` its margin:

====================== =========================== ===========================
Figure                 buf_2 leaves                buf_4 and buf_8 trees
====================== =========================== ===========================
Flow setup, func slow  +0.577 ns                   -0.085 ns
Flow hold, func fast   +0.130 ns                   +0.107 ns
core_clk late mean     2.27 ns                     3.66 ns
core_clk skew, top     0.60 ns                     0.30 ns
Sign-off clock slew    fails (204.7 ps, typical)   passes
Sign-off slack         passes                      ``add_ready`` -0.183 ns
====================== =========================== ===========================

The add_ready clock branch and the scan enable
----------------------------------------------

The ``add_ready`` register sits beside its pad on the south edge, about 1 mm from the ``add_clk`` root,
and its output is timed against ``add_clk`` at the client's pin. The tree reached it through a chain of
balancing buffers at 2.50 ns (slow corner), and the pad alone takes 4.5 ns into the board's 10 pF. Moving
its clock pin up its own branch gained 0.5 ns in one tree and nothing usable in the next, since the tree
changes with every netlist, and tapping the root's mux directly gave the pin a 0.78 ns edge. The tree stage
now gives the register a branch of its own from the root buffer, three ``sg13g2_buf_8`` spaced along the
line to it, and repairs the clock nets after it. Every repair of the top also keeps 0.15 ns of setup in
hand, the margin by which sign-off had read ``add_ready`` worse than the flow.

The register then launches 0.83 ns ahead of the mean of the ``add_clk`` port registers at the slow corner,
beyond the 0.5 ns that the clocks check allows such registers, so the sign-off configuration lists it as
clocked apart for pin timing.

The first run with the branch (``build/signoff/polydeuces.r1``) failed the electrical check on 54 pins of the
scan enable tree, at up to 3.35 ns against the 2.5 ns slew limit at the slow corner. Every mode holds
``scan_en`` by case analysis, so no repair after the placement touched its nets, while rebuffering and the
north strip's region moved its buffers: an ``sg13g2_inv_1`` in the channel drove a buffer in the north strip
1.1 mm away, which drove loads back beside the partition. Each stage after the placement now runs the
design repair with ``scan_en`` free, before the timing repair and again after the region moves.

The same netlist also has the FIFO entries as registers of their own (the sign-off RTL reader took the
array written from six gated clocks as a memory it could not map).

====================== ==================== ====================
Figure                 Routed views run     Branch and repair
====================== ==================== ====================
Flow setup, func slow  -0.085 ns            +0.887 ns
Flow hold, func fast   +0.107 ns            +0.110 ns
add_ready flop clock   2.50 ns              1.35 ns
add_ready slack, flow  -0.085 ns            +0.887 ns
Sign-off setup         -0.183 ns            +0.729 ns
Sign-off hold          met                  +0.082 ns
Sign-off electrical    passes               passes (fails before the scan enable repair)
Sign-off clocks        passes               passes, add_ready register listed
====================== ==================== ====================

The flow's final report is ``build/polydeuces/7_finish.slack.rpt``; sign-off's figures come from
``build/signoff/polydeuces.r2`` (electrical, slack) and ``polydeuces.r3`` (clocks), on the layout of
commit fa17691. Flat timing across both levels on that layout passes every mode and corner
(``flat_timing.rst``).

The full sign-off run on this layout with the fill of commit 6389725 (``build/signoff/polydeuces.full``)
passes DRC with the density rules, LVS, IR (VDD 0.70%, VSS 0.53%), power, gate simulation, coverage and
the partition's level check, and fails one antenna item: a net into the west partition's
``cfg_mac[33]`` at a Metal3 ratio of 204.8 against 200, which the flow's own antenna check had passed. It
is listed and waits for an ECO on the routed database.
