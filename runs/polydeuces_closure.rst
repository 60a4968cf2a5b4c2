Top closure: antennas, scan order, reset trees and the final ECO
================================================================

The full sign-off of the previous top layout (commit 6389725) failed on one antenna net and left the
top's equivalence, RTL and mutant checks open on rows that blamed the sign-off command. This record
covers the changes that closed them and the timing and electrical misses that the new layouts showed
on the way. Each row is one top run from the same partition layout, at 8 threads; flow figures are the
finish stage's extracted slack (setup at the slow corner, hold at the fast one), and sign-off figures
come from ``--only slack,electrical,clocks,antenna`` runs on the routed DEF.

Antenna at the partition pins
-----------------------------

Sign-off (``polydeuces.full``) reported::

    Net: net8416   Pin: u_span_west/cfg_mac[33] (rpr_span)
      Layer: Metal3  Cumulative area ratio: 204.80  Required ratio: 200.00 (VIOLATED)
      Layer: Metal4  Cumulative area ratio: 263.24  Required ratio: 200.00 (VIOLATED)

The flow's own check on the same database read 98.74 at Metal4 and nothing below. The partition's
abstract gave each input's gate area for the layer on which the partition's own wire reaches the gate
(``ANTENNAGATEAREA 0.1807 LAYER Metal4``), so the router counted the gate only from Metal4 up, while
sign-off counts it on every layer. The abstract now gives the gate areas without a layer (382 pins).
Read with that abstract, the flow's check finds exactly sign-off's one violation on the old layout.

With the gates visible, the stand-in diodes beside the gates that the partitions' outputs drive are no
longer needed, since the abstract's diffusion areas count for those nets: 764 diodes at the inputs stay
and 1,339 go. The new ECO stage (``flow/polydeuces/eco.tcl``) repeats antenna repair and detailed routing
on the routed database until the check is clean. Run on the old routed layout, it cleared ``net8416``
with one diode in one round and no routing violation. On every new layout below it found nothing to do,
and sign-off's antenna check passes.

Scan order
----------

The chains entered each partition from the top's flops, so layout rewired the partitions' ``scan_in``
pins away from the RTL's ``add_data`` connections, and the sign-off equivalence and RTL checks, which
compare the macros' pins, could not match them. The top's segments now follow each partition's scan
output, core-tree flops first, and the last flop drives the test-mode path to ``drop_data``. Every
partition pin keeps its RTL connection. The chains stay 2,897, 2,899, 2,897 and 2,899 flops long with 8
lockup latches. Sign-off's ``equiv`` and ``rtl`` then pass at the top (``polydeuces.q2``), and the three
rows are gone.

Reset trees and the last repairs
--------------------------------

The RTL change in ``line_rx`` and the new scan order moved the placement enough to expose the chip
reset. ``rst_n`` comes in on the north edge and must cross the north strip, whose region the legalizer
keeps other cells out of. Its repair buffers were pushed to the strip's lower edge and strung along it,
and the east receive domain's recovery path passed about 80 of them. Each fix below was judged on the
run that followed it.

=========================================================== ============ ======= ===============================
Run                                                         Setup ns     Hold ns Sign-off
=========================================================== ============ ======= ===============================
new scan order, antenna abstract, restated ``line_rx``      -4.758       +0.112  not run
``rst_n`` gets a tree by location                           +0.077       +0.114  recovery -0.081 into
                                                                                 ``u_protection.u_sync_status``
north strip branch on the driver, tree fanout 7             -4.294 (grt) n/a     stopped at global route
trees built zone by zone round the partitions               -6.999       +0.130  not run
strip's repair buffers join its group                       -1.156 (grt) n/a     stopped at global route
one more setup and hold repair after the last design repair +0.357       +0.123  8 outputs over 300 fF
that pass keeps buffers and sizes                           +0.896       +0.116  4 over 300 fF, 5 over slew
ECO stage repairs loads and slews on the final route        +0.896       +0.116  2 over slew
design repairs free ``test_mode`` too                       +0.707       +0.114  slack, electrical, antenna pass
=========================================================== ============ ======= ===============================

- The recovery miss of the second row came from the north strip's reset branch, which hung in the tree
  by location among loads at the die's centre, so the reset left the strip and came back. Building each
  reset tree per zone (above, below, and the west, central and east bands of the partitions) puts no
  buffer over loads on both sides of a partition; after the clock tree the recovery slack rose from
  +0.52 to +1.79 ns.
- A buffer that a repair puts down inside the north strip now joins the strip's group, so the legalizer
  keeps it there instead of at the strip's edge.
- The design repair that follows legalization in the tree, global route and route stages strung
  buffers on long reset nets with nothing to repair timing after it. One more setup and hold repair now
  follows it. That pass first removed buffers and sized cells down, which gave flop outputs loads over
  their 300 fF limit; it now does neither.
- Sign-off times the slow corner with 12% more capacitance than the extraction rules give, and the
  repairs after the route stage's design repair move wires. The ECO stage extracts the final route and
  repairs loads and slews with a 25% margin before its antenna rounds.
- The last two slew misses (2.583 ns against 2.507) were on the test-mode multiplexers' select pins,
  whose net no repair touched under case analysis. Every design repair now lifts the case analysis of
  ``test_mode`` as well as ``scan_en``.

Stricter antenna deck
---------------------

The kit's antenna deck, changed as the kit's notes describe so that a diode counts only where it joins
the net on the layer judged, ran once on each level's final GDS (the layouts of the release run, whose
DEF files are identical to those checked here)::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=GDS -rd topcell=TOP -rd report=REPORT.lyrdb

========== ================================== ========= ========
Level      GDS                                Markers   Run time
========== ================================== ========= ========
rpr_span   ``build/rpr_span/6_finish.gds``    0         5.6 min
polydeuces ``build/polydeuces/7_finish.gds``  0         83.5 min
========== ================================== ========= ========

Not judged in this record: DRC, LVS, IR, power and the bench-based checks, which the full sign-off of
the release run covers (``signoff_excerpts.rst``).
