Partition placement: wider SRAM channels
========================================

Each pair channel of run C carried the pins of two SRAMs, each with about 340 signal pins on its
Metal2 edge (64 data in, 64 data out, 9 address, the enables, 64 BIST data pins fed by one net and 128
mask pins tied high), and 22% of the die was over the global router's capacity, with Metal2 at 96%.

Run D widened both channels from 60 to 90 um and grew the block to 900 x 1,185 um. Congestion fell,
but the starting utilization fell to 48.4%, under the 52% floor. Run E kept the 90 um channels in a
900 x 1,125 um block, which leaves 165 um below the SRAMs for the receive and transit units, and put the
receive and transmit FIFO ports on the 160 um of west edge below the SRAMs.

==================================== ======== ======== ========
Figure                               Run C    Run D    Run E
==================================== ======== ======== ========
Block (um)                           900x1125 900x1185 900x1125
Channel (um)                         60       90       90
Starting utilization (%)             55.0     48.4     55.0
Worst setup slack (ns)               -0.01    -0.36    -0.60
Total negative slack (ns)            -0.03    -4.73    -24.43
Congestion total                     23,485   17,595   18,441
Share of die over capacity (%)       22       14       17
==================================== ======== ======== ========

Run E stands. Its misses have causes in the RTL that a floorplan change only moves around:

- ``txf_reset`` to ``u_egress.out_err`` and ``out_data[*]``, -0.60 ns. The port arrives at 65% of the
  period and then passes about 15 levels of the egress choice (``room_sure``, ``txf_accept``,
  ``cut_now``, ``queue_take``, ``start_dest``) before the output register. It was -0.01 to -0.60 ns in
  every run. Registering ``txf_reset`` (and ``txf_count``) in the egress before use removes the path; the
  egress then reacts one cycle later to a transmit FIFO reset, which it can, since the FIFO's write
  side is closed during the reset.
- ``u_rx.s1_fcs_keep[*]`` to ``u_rx.s2_fcs_term[*]``, -0.42 ns: 22 XOR levels in one stage, a CRC-32
  over the masked end word chained byte by byte. A flat 64-bit CRC matrix is about 7 levels, or the
  term can be split over two stages.

Run F is run E's flow on a later netlist of the partition (9,196 cells, 2,309 registers): worst slack
-0.32 ns (``u_rx.s1_fcs_keep`` to ``u_rx.s2_fcs_term``), total -5.26 ns, ``txf_reset`` at -0.13 ns,
congestion total 15,409 with 11.5% of the die over capacity, starting utilization 55.7%. It meets the
placement goal of -0.43 ns, but the two paths above remain the worst and move by a few tenths of a
nanosecond between netlists.

The hot spot is still at the pin edge of the upper pair (210% near (57.6, 806.4) um), where gcells are
cut by the SRAM outline. Detailed routing was not run, so whether the channels route is not known.
