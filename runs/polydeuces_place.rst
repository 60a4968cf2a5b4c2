Chip placement: first run
=========================

The chip was placed on a square die of 3,040 um with a core of 2,340 um (sized in the floorplan
settings of the top), its 89 pads in the order of the data flow, the two partitions as hardened blocks
under the north strip either side of the 120 um channel (``u_span_east`` mirrored), the add and drop
queues side by side at the bottom of the south strip with the steering table above the add queue, and
the 250 um keep-out at the core's north-east corner. Every top flop was swapped for its scan twin and
the top flops were cut into four segments of 1,888 to 1,890 flops, each ending on the core clock tree
and joined to a partition segment of 1,154 or 1,155 flops; eight lockup latches sit where a chain
changes clock tree. The partition is timed by the slow view written from its placement.

Run 1 had no region. Run 2, on a later netlist (35,224 cells, 7,593 registers), keeps the registers of
the SPI slave, register file, protection controller and BIST controller, with the gates that feed only
them, in the north strip west of the keep-out, as the architecture places them; without it the
placer had put the register file in the south strip, next to the queues.

=================================== ================ ================
Figure                              Run 1            Run 2
=================================== ================ ================
Starting utilization                51.9%            52.2%
Worst setup slack, all paths        -3.92 ns         -3.59 ns
Total negative slack                -7.62 ns         -537.02 ns
Scan data aside                     -0.86 ns         -3.48 ns
Scan data and ``rst_n`` aside       not run          -1.39 ns (recovery)
Core clock data paths               -0.86 ns         -0.01 ns
Partition boundary paths            -3.04 ns (reset) +1.25 ns
Worst hold slack                    -0.54 ns         -0.58 ns
Congestion total                    13,947 (1.0%)    21,129 (1.3%)
Chains                              3,043 to 3,045   3,052 to 3,054
=================================== ================ ================

In run 2 the core clock's data paths meet the placement goal, and what misses is the reset tree: the
datapath and chip resets reach about 7,000 registers and both partitions through one net, which the
placement repair buffers as a chain (``u_regs.ringlet_count[701]/RESET_B`` recovery, -1.39 ns), and the
scan hops between clocks. The congestion peak lies at the partitions' north pin rows, where the
register file meets them.

The stage fails its own check, because the constraints leave five inputs without an input delay
(``rst_n``, ``span_fail_east``, ``span_fail_west``, ``span_degrade_east``, ``span_degrade_west``),
three forwarded clock outputs and ``irq_n`` without an output delay, and the first stages of
``u_protection.u_sync_status`` unconstrained::

  FLOW-FAIL timing setup: Warning: There are 5 input ports missing set_input_delay.

Run 3 repeats run 2 on the netlist of 34,213 cells. A try with regions for the two columns as well
was dropped: each column got 5,577 instances (128,000 um2) in 224,000 um2, the placer reported the
density as too low for the free area, and the receive FIFOs' read side went to -9 ns. Run 3 gives -2.40
ns worst slack (total -46.40 ns), all of it reset: ``u_regs.soft_reset[4]`` to ``u_span_west/rst_n``
-1.91 ns and reset recovery at ``u_regs.client_count[*]`` -0.96 ns. The worst data path on the core
clock is ``u_fifo_tx_east.storage`` at -0.24 ns, the partition boundary paths meet (+3.9 ns and more),
hold is -0.60 ns, the congestion total 22,410 (1.4% of the die), the starting utilization 52.1%, and
the four chains hold 3,052 to 3,054 flops.

Worst paths
-----------

- Scan data across clocks, -3.92 ns: ``scan_lockup_7`` (latch on ``west_rx_clk``) to
  ``u_spi.held_wdata[12]/SCD`` (``spi_sck``). The scan flops' ``SCD`` setup holds even with ``scan_en``
  at 0, so in the functional mode every stitched hop between two asynchronous clocks is timed as a
  half-cycle path. Those hops are used only in shift, where ``scan_en`` is 1. The constraints of the
  ``func`` and ``bist`` modes need an exception on the scan data pins, with that reason.
- Datapath reset into the partitions, -0.10 to -3.04 ns between runs: ``rst_n`` passes the pad, a
  chain of 17 buffers across the die and the assertion gates of ``u_rst_core_dp`` to
  ``u_span_*/rst_n``, which the partition's view needs by 4.7 ns. ``u_regs.soft_reset[4]`` reaches the
  same pins through the same gates. The assertion is asynchronous and the release comes from the
  synchronizer's flop, so the port path is not a real single-cycle path. Either the constraints bound
  only the release, or the reset reaches each partition through a register or a synchronizer of its
  own near it.
- ``u_drop_queue.request_din``, -0.86 ns, and ``u_add_queue.read_ptr``, -1.93 ns in an earlier run:
  the queue logic is spread between the SRAM pins at the bottom of the south strip and the partitions'
  ``dropq_`` and ``addq_`` pins 470 um higher, and the read pointer is updated from the descriptor in
  the same cycle through about 20 levels and two 0.13 pF wires.
- ``u_regs.host_rdata``, -0.53 to -0.70 ns: one-cycle read multiplexer over every register and
  counter across the north strip (three gates of 1.4 ns on long wires). A SPI read leaves many core
  cycles, so a registered two-level multiplexer costs nothing.
- ``u_fifo_tx_east.storage`` write enables, -0.54 ns in an earlier run: the full flag is decoded from
  the synchronized Gray read pointer and drives 560 storage flops in the same cycle.

Not run or not judged: detailed routing, the clock tree, hold repair and the shift and BIST modes. The
partition's view has ideal clocks, so the boundary figures are estimates.
