Setup repair at placement
=========================

After the reset fix the top's worst path moved to the west transmit FIFO, whose full flag is decoded from
the synchronized Gray read pointer and drives all 560 storage enables in the same cycle::

    u_fifo_tx_west.u_wr_rd_gray.q[4] -> 12 levels -> sg13g2_nand2_1 (0.14 pF, 1.38 ns slew)
      -> u_fifo_tx_west.storage[6][50]/D                                   -0.83 ns

The design repair leaves such a wide enable on a small driver, since no limit is broken. Both levels now
run a setup repair on the placed wires after the design repair, followed by detailed placement.

=========  ===========  ==========
Level      WNS before   WNS after
=========  ===========  ==========
rpr_span   -0.06 ns     +0.37 ns
top        -0.83 ns     +1.16 ns
=========  ===========  ==========

The figures moved again with the later RTL (partition +0.42 ns, top +0.27 ns at the last run). Registering
the full flag in the FIFO, as asked of the RTL, would remove the cause. The repair's hold buffers (6 in the
partition, 17 at the top) come with it and are not yet counted against the hold budget.
