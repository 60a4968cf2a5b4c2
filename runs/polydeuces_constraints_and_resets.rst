Top placement: forwarded clocks, scan data and resets
=====================================================

The top's place stage stopped on its own timing setup check, and its worst paths were reset paths.

Cause
-----

``check_setup`` listed ``drop_clk``, ``east_tx_clk`` and ``west_tx_clk`` as outputs without an output
delay and as unconstrained endpoints. They are the sources of the forwarded generated clocks, against which
their data outputs are timed, and an output delay on them times nothing. The flow's check now leaves out
the output ports that carry a generated clock and fails on every other entry.

The reset synchronizer's test bypass was a synthesized multiplexer with a consensus term, so the raw reset
and the datapath soft reset reached every register of the domain without passing the synchronizer flops::

    u_regs.soft_reset[4] -> u_rst_core_dp gates -> u_span_west/rst_n      -1.91 ns
    rst_n pad -> u_rst_core_dp gates -> u_span_east/rst_n                 (bound 8.51 ns, partition needs 3.84 ns)

``reset_sync`` now instantiates the kit's multiplexer cell, as ``clock_mux`` does. Case analysis on
``test_mode`` selects the synchronizer flop in functional mode, and only its release is timed. The reset
nets were then strung into chains of up to 30 buffers by the design repair (recovery 1.2 ns from the
limit). The place stage now builds a buffer tree by location under each synchronizer's output (at most 8
loads a buffer), and the recovery margin grew to 2.4 ns.

The false path to every scan data pin took the bound off the scan hops that cross clocks at the lockup
latches and at the chain inputs, which sign-off's constraint check rejects. The scan data pins now keep
one core period as their bound (the add_clk period for the chain inputs) and lose only their hold check.

Results
-------

===============================  ===========  ===========
Figure (slow corner, placement)  Before       After
===============================  ===========  ===========
Place stage checks               fail         pass
WNS, all paths                   -2.40 ns     +0.27 ns
TNS                              -46.40 ns    0.00 ns
Worst recovery (reset)           -0.96 ns     +2.4 ns
Worst path into a partition      -1.91 ns     +1.95 ns
sign-off early run               FAIL         PARTIAL
crossings (placed DEF)           FAIL         PASS, 11 of 11
===============================  ===========  ===========

The worst paths are now the drop and transmit data outputs (``u_tx_drop.tx_data[3]`` to ``drop_data[3]``,
+0.27 ns) against an ideal forwarded clock. A try that fixed each output register next to its pad pulled
the transmit FIFO's storage away from the partitions and gave -2.12 ns on the FIFO's full flag, so it was
dropped. Hold (-0.59 ns, SRAM inputs) was not repaired. The equivalence of the placed chip with the RTL,
scan_en held at 0, passed once on the netlist of the first passing run and ran out of its one-hour budget
with 60 points open on a later netlist.
