Release 1.2: a base for metal-only changes
==========================================

Release 1.2 takes release 1.1's design to a base on which a logic fix or a new revision can be made in
metal alone, and closes the open review findings. The RTL changed only in the revision cells. The
hand-off review that asked for it is in ``doc/design_review.rst`` (HR-1 to HR-4).

Changes
-------

- **Revision cells.** The ID register's revision byte comes from a tie-high and a tie-low cell for each
  bit (``rtl/revision_cells.sv``), the bit's net joined to the cell of its value. Synthesis and the
  design repair keep all sixteen. The byte is the all-layer revision [7:4] over the metal revision [3:0]
  and reads 0x20. ``make revision-cells`` checks the routed top. It first failed on a layout in which
  the design repair had joined four unused tie-low cells into the other bits' nets, because they were
  kept only after that repair. They are kept before the first placement now.
- **Spare groups.** Each group holds two inverters, a buffer, NAND2, NOR2, AND-OR, MUX2 and a resettable
  flop, with two tie-low cells for their inputs. The flow places the groups after scan stitching and the
  placement repairs. Sites are chosen greedily over points every 10 um along the rows, on 20 um bins,
  until every point is within 170 um of a group between bin centres. Redundant sites are then dropped.
  Sites chosen over the placed cells left a clock tree buffer in the top's west column 256 um from a
  group, because the tree and the later repairs put cells where no cell stood at placement. The spare
  flop's clock is a leaf of the core clock tree, and its reset is tied, which holds it.
- **ECO stage.** ``make eco-<level>`` and ``make eco-compare-<level>``, tried once in
  ``eco_trial.rst``.
- **Checks.** The spare map, the base-layer GDS comparison and the revision check, each with its negative
  test, run in ``make signoff``. The hand-off SPEF read-back now allows drivers with no load. The
  first clean run (below) failed there on the spares' open outputs.
- **Extra DRC rules.** ``make drc-extra`` splits the kit's maximal deck into eight part decks, each with
  only the layers its rules need, and runs them side by side.
- **FC-2 and FC-4.** The three-move case is part of ``+test=wrap``. The egress and wrap link models have
  the hold input.

Spares
------

From ``make spare-map-<level>`` on the release layouts (``rpr_span_spares.png``,
``polydeuces_spares.png``):

=========== ====== ===== ============================ =========== ============ =========
Level       Groups Cells Share of the routed logic    Farthest    99th         Mean
                         cells (of synthesized cells) cell        percentile
=========== ====== ===== ============================ =========== ============ =========
rpr_span    16     160   1.23% (1.9%)                 181.3 um    168.1 um     89.4 um
polydeuces  68     680   1.97% (2.8%)                 173.8 um    163.5 um     90.0 um
=========== ====== ===== ============================ =========== ============ =========

The aim of about 1.5% is met at the partition. At the top, reach sets the count, not the share. The
top's standard cells lie in a north strip, a central channel, two 67 um side columns, a south band and
scattered pad buffers all round the core. A cover of those rows within 200 um needs 55 to 70 groups
whatever the bin and reach, as trials on the routed layout showed. The widest group, ``spare_g30`` at the
top, spreads 83 um from its centre, because the legalizer found no room for it in one place.

Against release 1.1
-------------------

Release 1.1 from ``signoff.csv`` as recorded at 4b7cb8b. Release 1.2 from the clean run at 7e5ebc2,
whose layouts the release commit repeats.

============================== ================ ================ ================ ================
Figure                         rpr_span 1.1     rpr_span 1.2     polydeuces 1.1   polydeuces 1.2
============================== ================ ================ ================ ================
synthesized cells              8,558            8,558            24,631           24,724
routed logic cells             12,654           13,048           34,945           35,843
cell area (um2)                251,102          254,141          711,729          713,821
starting utilization           52.7%            52.7%            52.2%            52.2%
power at the workload (mW)     9.34             9.72             104.93           105.09
setup slack, slow (ns)         +0.257           +0.258           +0.842           +0.840
hold slack (ns)                +0.123           +0.083           +0.123           +0.079
flat setup / hold (ns)         n/a              n/a              +0.657 / +0.123  +0.474 / +0.079
wire length (um)               1,252,660        1,277,660        3,439,680        3,646,093
============================== ================ ================ ================ ================

The partition's power rises by 0.38 mW (4%). The sixteen spare flops are clock tree leaves, each with
its clock pin and its share of the tree's buffers, and the tree was rebuilt around them. The top's
hold slack falls by 44 ps and its flat setup by 183 ps; both are still met. The top's synthesized cells rise by 93 with the revision cells, whose ties
synthesis no longer folds into the read logic. Starting utilization is ``make check-targets`` on the
floorplan, before the spares, which add 0.2% of the partition's core area after placement. The routed
logic cells of 1.1 were counted by the spare map's script on release 1.1's layouts, rebuilt from
4b7cb8b, which has no spares and so fails there.

Clean runs
----------

The first clean-checkout ``make signoff`` at 7e5ebc2 gave SIGNOFF PASS for the partition (28 checks) and
the top (30 checks), passed flat timing in every mode and corner, and exited 2 on ``make handoff``
alone. The partition's SPEF read-back counted 144 unannotated drivers, the open outputs of its spares.
The check now allows a driver with no load, and the read-backs pass on that build (620 such drivers
at the top: the spares' and the eight unused revision ties').

The release run at 128ee80, from a fresh clone with an empty build folder: ``make signoff`` gave
SIGNOFF PASS for the partition (28 checks) and the top (30), flat timing passed in every mode and
corner (worst setup +0.474 ns, worst hold +0.079 ns), every project script and negative test passed,
and it exited 0. ``make signoff-release`` on that build gave SIGNOFF PASS for the partition (29 checks,
7 min) and the top (31 checks, 24 min), with the figures compared with the record. Both GDS files equal
those of the first run in every shape (``strmcmp``). Verdict lines are in ``signoff_excerpts.rst``.

The kit's extra DRC rules
-------------------------

``make drc-extra`` splits the kit's maximal deck (272 rules) into eight part decks. Each keeps the
deck's preamble, the derived layers that its own rules need and its share of the rules, and the runner
fails a part that does not reach its end line, a rule in no part or in two, and a marker. Its negative
test finds the narrow Metal1 slit through the split deck and fails on a part without a layer.

On release 1.1's top GDS (rebuilt from 4b7cb8b), four parts at a time in at most 22 GB:

======= ======= ========= ======== =========================================
Part    Rules   Wall      Peak     Markers
======= ======= ========= ======== =========================================
part1   1       3,142 s   4.0 GB   0
part2   1       1,875 s   4.3 GB   0
part3   1       2,071 s   12.6 GB  0
part4   38      875 s     8.0 GB   0
part5   38      9,724 s   3.9 GB   139 (Pad.d1R)
part6   71      2,523 s   5.3 GB   0
part7   61      1,595 s   8.2 GB   0
part8   61      3,229 s   13.6 GB  576 (Pad.kR)
total   272     10,598 s
======= ======= ========= ======== =========================================

Pad.kR (TopVia2 under a pad) lies wholly inside the kit's bond pad cell ``bondpad_70x70`` (subcell
``bondpad_CDNS_701964819630``), 144 markers in each of its four orientations and 12,816 over all
placements, for example at (1512.6, 128.6) um. Pad.d1R (pad opening to Activ at least 11.2 um) lies
along the inner edge of each bond pad, for example from (1449.0, 137.9) to (1529.6, 146.0) um, where
the kit's I/O cells and fillers abut the pad with Activ at their edge (8.14 um at all 89 pads, 10.97 um
to ``sg13g2_Filler200`` at 50). No marker lies in a standard cell, an SRAM, the seal ring, the
partition or the flow's fill. Part5's time went almost all into one derived layer of LU.c1
(``Abut_PWell_Tie_NAct``), 9,058 s of CPU at the top against 26 s at the partition. On a copy without the
top's 500,910 filler cells, which hold Activ and Cont, it took 22 s. Both are recommended rules. The
bond pads stand against their I/O cells. Placing them at least 11.2 um further out, while keeping 25 um
to the seal ring (Pad.dR), would remove Pad.d1R. It has not been tried, and Pad.kR needs a bond pad
without TopVia2 under its opening. A first run on the GDS of 128ee80 was stopped unfinished. The
verdict on release 1.2 is in the next section.

Second release run
------------------

After the first release run, three changes were made and release 1.2 was signed off again, at
29c8d9e. The RTL did not change.

- **Fillers.** The top's rows are filled with ``sg13g2_fill_8`` and ``sg13g2_fill_4`` first. The top
  held 500,189 fillers of one and two sites, and now holds 143,878 (115,874 of eight sites). The part
  that holds LU.c1 ended in 1,039 s, against 9,724 s on release 1.1's GDS. The top's slack and every
  recorded figure are the same as at 128ee80.
- **Bench.** ``+test=wrap`` with ``+seed=2`` failed on a 1,544-byte frame ending in error on port 1 at
  251.6 us. The east span failed 20 ns after a 1,540-byte frame's terminate reached the pins, and the
  receive unit took the synchronized fail before the frame's end word was readable. It closed the frame
  after its 192 full words with a word of eight zero bytes marked bad, as the interface's receive
  processing section says, so the frame left 4 bytes longer than it arrived and without its FCS. The
  bench's frame match refused any cut frame longer than the whole frame. It now allows a cut frame up to
  the whole frame's length rounded up to a word, and still compares every byte before the cut frame's
  last word. Seeds 1 to 5 and sign-off's own seed pass, with the wrap and isolation times unchanged.
- **Extra DRC runner.** With a 16 GB bound, three stopped parts held 14.1 GB between them when the only
  running part ended, and the runner waited for a total that only a running part could lower. The
  oldest stopped part now goes on once no part runs. The trial run that met this was continued by
  hand.

Pad.d1R was not fixed. A trial moved each bond pad 4 um out (opening 12.1 um from the I/O cells' Activ
and 31.7 um from the seal ring) and joined it to its pad cell with a special wire of the pad's net. Its
GDS had no Pad.d1R marker, but no form of the joint passed both the flow and sign-off:

=================================================== ===================================================
Joint                                               Result
=================================================== ===================================================
strips on TopMetal1 and TopMetal2                   the flow's extraction found the 75 port nets open
strips on Metal3 to Metal5, with or without a 4 um  port nets open, or with metal that reaches no pin
Metal2 finger, or as port shapes
strip on Metal2 as well                             the router's Metal2 width limit (70 x 77 um shape)
signal bond pads left out of their nets             the router's shorts against the bond pads' pins
                                                    and blockages (300)
strips on Metal3 to TopMetal2 and a Metal2 finger   routed and extracted, and the GDS had no Pad.d1R
                                                    marker, but sign-off's routing check failed all 75
                                                    signal nets on TopMetal2 (limit Metal5)
=================================================== ===================================================

The flow's extraction reaches a signal's bond pad only across TopMetal, where sign-off allows no signal
wire. The bond pads stand against their cells again. A bond pad cell with its pin below TopMetal1, or an
extraction that follows a special wire into a cover cell's pin, would let the move stand.

The release run at 29c8d9e, from a fresh clone with an empty build folder: ``make signoff`` gave SIGNOFF
PASS for the partition (28 checks) and the top (30), flat timing passed in every mode and corner (worst
setup +0.474 ns, worst hold +0.079 ns), every project script and negative test passed, and it exited 0
in 45 minutes. ``make signoff-release`` on that build gave SIGNOFF PASS for the partition (29 checks,
8 min) and the top (31 checks, 26 min), with every figure equal to the record. The partition's GDS equals
128ee80's in every shape (``strmcmp``). The base-layer comparison of the two top GDS files
(``checks/gds_base_compare.py``) finds Activ and GatPoly different (the fillers) and every other base
layer equal. Metal1 is equal, and Metal2 to Metal4 differ in one spot at (1010, 642) um, beside two hold
buffers that the repair named in the other order. Verdict lines are in ``signoff_excerpts.rst``.
The mutant scores are those of 128ee80 with the same survivors (partition 28/30 and 16/20, top 29/30
and 19/20), but more mutants ended as hung and fewer as caught (partition 29 hung against 8, top 32
against 7), on a machine that also ran the extra DRC parts. Sign-off counts both as caught. Whether a
hang there was the mutant's own or the load's was not checked.

``make drc-extra`` on the top's GDS of that run, five parts at a time in at most 20 GB:

======= ======= ========= ========= ======== =========================================
Part    Rules   Wall      Stopped   Peak     Markers
======= ======= ========= ========= ======== =========================================
part1   1       1,039 s   0 s       3.2 GB   0
part2   1       1,987 s   0 s       3.6 GB   0
part3   21      2,149 s   764 s     11.6 GB  144 (Pad.kR)
part4   45      1,845 s   (a)       3.8 GB   0
part5   41      2,523 s   (a)       6.7 GB   6 (Pad.d1R)
part6   50      1,034 s   0 s       6.6 GB   0
part7   56      1,815 s   0 s       11.8 GB  0
part8   57      1,509 s   0 s       8.2 GB   0
total   272     3,924 s
======= ======= ========= ========= ======== =========================================

(a) Three parts were stopped at 06:44 and only part2 ran, so part4 and part5 were resumed by hand
before 06:55 to use the idle cores. The runner counts part5 as stopped until 06:56:57 (774 s) and part4
not at all. Its own rule resumed part3 when part2 ended.

The verdict is 150 markers in 2 of the 272 rules, both recommended, and none in the other 270: the same
two rules and places as on release 1.1's GDS. Pad.kR has 144 markers in the kit's bond pad subcell
``bondpad_CDNS_701964819630`` (12,816 over its 89 placements), for example at (1512.6, 128.6) um.
Pad.d1R has 6 markers in ``bondpad_70x70`` in its four orientations (139 over all placements), for
example from (1449.0, 137.9) to (1529.6, 146.0) um, under the Activ of ``sg13g2_IOPadIn``,
``sg13g2_IOPadVss`` (its ``sg13g2_DCNDiode``) and the I/O fillers ``sg13g2_Filler200``, ``400`` and
``2000``. No marker lies in a standard cell, an SRAM, the seal ring, the partition or the flow's fill.
The part with LU.c1 took 1,039 s, against 9,724 s on release 1.1's GDS, with the wide fillers. The
costs of this run (``checks/drc_extra_costs.txt``) now balance the parts, the longest estimated at
1,936 s.

Extra DRC rules with no hand step
---------------------------------

The memory guard stopped the part started last whenever the total passed the bound, and resumed a part
only once the total fell to 80% of it. Since all parts start together, the part stopped was seldom the
one that grew, and a stopped part's own memory, which stays in the total, kept the others stopped
beside one running part. A first rerun that only stopped the part that grew most showed the other half
of the cause: all eight parts started at once on a 22 GB bound, loaded about 2.8 GB each, and seven of
them were stopped within five minutes. The runner now starts a part only when the memory that the
running parts hold, each counted at 4 GB at least (``EXTRA_DRC_PART_MEMORY``), leaves room for it,
stops the part that grew most in the last 30 s, and resumes the part stopped first once the total is
10% below the bound. ``make drc-extra-selftest`` still fails the part deck without a layer and the rule
in no part or in two.

``make drc-extra`` with its defaults (8 jobs, 22 GB) on the same top GDS of 29c8d9e ran to its verdict
in 47.5 minutes with no hand step. Five parts started at once, six parts were stopped in all, and each
was resumed within 3 minutes by the runner:

======= ========= ========= ======== ======================================
Part    Wall      Stopped   Peak     Markers (over all placements)
======= ========= ========= ======== ======================================
part1   1,937 s   94 s      3.5 GB   0
part2   1,337 s   0 s       5.9 GB   0
part3   1,473 s   118 s     11.6 GB  0
part4   1,391 s   78 s      3.9 GB   0
part5   1,593 s   172 s     5.0 GB   576 Pad.kR (12,816)
part6   1,347 s   0 s       10.9 GB  0
part7   1,451 s   172 s     8.7 GB   0
part8   1,327 s   28 s      7.2 GB   6 Pad.d1R (139)
total   2,851 s
======= ========= ========= ======== ======================================

The verdict is the same two recommended rules at the same places, with none in the other 270. Pad.kR
reads 576 markers here against 144 in the first run: this report keeps the bond pad subcell's 144
markers once for each of its four orientations, as release 1.1's run did. Over all
placements both runs give 12,816 for Pad.kR and 139 for Pad.d1R (``checks/drc_marker_cells.py``).
