Partition placement: pins by origin and scan segment ends
==========================================================

The first placement of ``rpr_span`` (900 x 1,125 um, the four SRAMs as two facing pairs against the
west edge) put every configuration, protection, event and BIST port on the north edge east of the
SRAMs, and ordered the scan flops in rows from the bottom, so that each segment ended wherever its last
row did.

Run A
-----

Both worst paths were outputs with 75% of the period outside the partition, and both crossed the
block::

  u_rx.evt_cut$_DFF_PN0_  -> evt_cut       -0.555  (rx_unit in the south, pin on the north edge)
  bist_addr_q[3]$_DFF_PN0_ -> scan_out[1]  -0.535  (segment end at the north edge, pin on the south)

The event pulses of the receive and transit units (``evt_rx_frame`` to ``evt_strip``) start in the
south band, where those units sit between ``rxf_`` on the west edge and ``trs_out_`` on the east edge.
The scan segment ended at the north edge because the row order ran bottom to top.

Fix
---

The seven receive-side event ports moved to the south edge beside ``dropq_``; the egress and queue
events stay on the north edge, which faces the register file. Scan segments are now cut by x and
ordered in upright bands, up and down in turn, with an even number of bands in each, so that every
segment starts and ends at the south edge beside ``scan_in`` and ``scan_out``.

Run B
-----

========================== ========== ==========
Figure                     Run A      Run B
========================== ========== ==========
Worst setup slack (ns)     -0.55      -0.08
Total negative slack (ns)  -13.44     -0.27
Worst hold slack (ns)      -0.57      -0.55
Scan segments (flops)      1156, 1157 1156, 1156
========================== ========== ==========

The remaining miss was ``txf_reset`` into the egress output registers (see the channel run). Hold is
at the SRAM inputs and is left to hold repair after the clock tree. Congestion was not run.

The ``scan_out`` ports are timed in the functional mode with the 75% output budget of every output,
although the top selects them only in test mode. A false path on them in ``func`` and ``bist`` would
state that; the constraints have none yet.
