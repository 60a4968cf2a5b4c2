Partition placement: transmit FIFO status pins at the inner edge
=================================================================

With a later netlist of the partition (8,880 cells, 2,309 registers) the flow of run E gave -0.65 ns
(run G), again on ``txf_reset`` into the egress output registers::

  txf_reset (in)  5.57    (65% of the period outside)
  ... 15 levels of the egress choice ...
  u_egress.out_err$_DFFE_PP_/D   8.22   slack -0.65

The egress sits at the south-east corner of the block (its registers have a median place of
(804, 143) um), and ``txf_reset``, ``txf_ready`` and ``txf_count`` entered with the other ``txf_`` ports on
the west edge, 800 um away, so the path spent the wire inside the partition's 35% share of the period.
These three inputs are used in the same cycle by the egress choice, unlike the ``txf_`` data outputs,
which leave from registers.

Fix
---

The three status inputs moved to the east (inner) edge at 4 to 16 um, next to the egress; the data
outputs stay on the west edge with the receive FIFO ports. At the top they now cross the south strip
from the west column, inside the top's 65% share.

========================== ======== ========
Figure                     Run G    Run H
========================== ======== ========
Worst setup slack (ns)     -0.65    -0.03
Total negative slack (ns)  -21.05   -0.03
Worst hold slack (ns)      -0.57    -0.58
Congestion total           17,196   15,694
Share of die over capacity 15.3%    14.9%
========================== ======== ========

The worst path is still ``txf_reset`` to ``u_egress.out_*`` (-0.03 ns), and the next is
``u_rx.s1_word`` to ``u_rx.hec_crc`` (+0.05 ns). Registering ``txf_reset`` in the egress remains the
RTL fix. The congestion hot spot at the west end of the upper channel, where every SRAM wire must turn
east, is unchanged; detailed routing was not run.
