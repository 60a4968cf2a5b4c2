Partition placement: SRAM read registers
========================================

After run B, repair left 256 capacitance violations, one on every ``A_DOUT`` pin of the four SRAMs
(the first named was ``u_ptq.u_ram.u_macro/A_DOUT[32]``), and had put a ``buf_1`` between each pin and
its read register. For bit 0 of the primary queue the pin is at (13.6, 927.7) um and its buffer at
(15.4, 472.5) um.

The SRAM's slow view gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a library whose unit is the
picofarad, so the limit is 0.064 fF, which no wire meets. The intended limit is 64 fF. The global
placer had also put read registers and their buffers far from the pins, in one case in the other
pair's channel, 450 um away, although the read path has only about 2 ns left after the SRAM's 6.5 ns
clock-to-output.

Fix
---

The flow reads a run-time copy of the view with ``max_capacitance`` 0.064 pF (``make`` writes it into
``build/flow/lib``). The floorplan places the register that each ``A_DOUT`` pin drives on the two rows
next to the pin edge, in pin order, and fixes it there before placement. Every read register now
sits within 10 um of its pin with no cell between.

========================== ======== ========
Figure                     Run B    Run C
========================== ======== ========
Worst setup slack (ns)     -0.08    -0.01
Total negative slack (ns)  -0.27    -0.03
A_DOUT capacitance misses  256      0
Buffers ahead of read regs 256      0
========================== ======== ========

Sign-off reads the kit's view and will report the same 0.064 fF limit; those 256 pins need an entry
under ``[[timing.macro_pin]]`` with the reason above.

Congestion of run C (global route with Metal2 at 0.65, Metal3 at 0.5, Metal4 and Metal5 at 0.15):
Metal2 95.7% used, Metal3 74.7%, congestion total 23,485. The router judged 22% of the die over what
detailed routing can fill, with the worst gcell at 208% near (172.8, 835.2) um.

The hot spots lie at the pin edges of the facing pairs, in the 60 um channels (see the channel run).
