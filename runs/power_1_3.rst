Clock gating and power of release 1.3
=====================================

Release 1.3 (95eda52) gives the chip its clock gating. At the workload the partition takes 4.52 mW
(limit 7.0 mW, release 1.2 9.72 mW) and the top's core power, the total less the pads, is 23.2 mW
(limit 31.0 mW, release 1.2 51.75 mW). The pads are unchanged at 53.35 mW, so the top takes 76.56 mW in
all (105.09 mW). Every figure here comes from ``make signoff`` from a clean checkout at 95eda52, which
gave SIGNOFF PASS at both levels with both power goals met, and from ``make power-units`` and ``make
power-duty`` on its two sign-off folders, the load counts of ``make power-trace`` (the same workload run,
749.6 us and 300 frames) included. The tables are in ``runs/power_1_3/`` in the same form as
``runs/power_1_2/``, and were made with::

    make power-trace
    make power-units POWER_TOP=<build>/signoff/polydeuces POWER_PARTITION=<build>/signoff/rpr_span \
      POWER_OUT=runs/power_1_3
    make power-duty POWER_SIGNOFF=<build>/signoff POWER_DUTY_OUT=runs/power_1_3

Their per-kind sums equal sign-off's figures to the fourth decimal at both levels (``kinds.csv``).

Why the top had no gates
------------------------

Release 1.2's top synthesis reported 421 bits with a late or untimed enable and gated nothing. A
synthesis of the 1.2 RTL with the chip reset's bound left out of the constraints inferred 448 gates for
2,430 bits, and one with the bound kept but ended at the reset synchronizers still inferred none. Every
register behind a reset synchronizer takes its reset from ``rst_n`` through the synchronizer's bypass
multiplexer, and synthesis gives no gate to a register whose reset follows a port under an exception.
Synthesis now times ``rst_n`` as an input of ``core_clk`` instead of bounding it, which is tighter;
layout and sign-off keep the bound. The line-rate domains' registers stayed ungated for a second
reason: their synchronizers are cleared by the chip reset and by the register file's soft reset bits,
which synthesis reads as neither timed nor a reset. Their byte lanes, output words and transmit words
therefore get ``clock_gate`` instances in the RTL.

RTL changes by candidate
------------------------

================================================== ======================================================
Candidate of ``runs/power_1_2.rst``                Change
================================================== ======================================================
1, the top's enabled low-duty core_clk groups      the reset timing above; read groups on a host read,
                                                   the event stage while a pulse is at its input or
                                                   output, the free counts after a pointer moves, the
                                                   drop queue's request address on a grant
2, the partitions' pipeline words                  receive stages and FCS terms, transit output and
                                                   input words, queue input registers on their valid
3, SRAM read data and BIST address registers       a gate in the SRAM wrapper that opens in the cycle
                                                   after a read of either port; the BIST bus stages
                                                   while the enable or clear is on at input or output
4, the line-rate domains                           ``clock_gate`` on the byte lanes, output and transmit
                                                   words
5, BIST idle outside a run                         the controller from the accepted start to the end
6, spares on a gate held off                       not done: the spare flops stay on the free tree, and
                                                   each level has a spare gate instead (below)
================================================== ======================================================

Synthesis infers gates for enables of 8 bits and more. The top has 419 gates (350 inferred, 69
instantiated) on 5,926 of its 7,024 flops, the partition 264 (260 inferred, 4 for the SRAM read
registers) on 2,145 of its 2,342, and each level has one spare gate besides. Release 1.2 had 36 and about 2,520 at the top, 239 and 1,330
in the partition. Every gate's test enable is ``scan_en``. No gate serves flops of two units at the
top. In the partition one inferred gate serves both ``u_rx.copy_q`` and ``u_transit.pass_q``, whose
enables are one net after synthesis; both units lie in the partition's one region.

Power by kind
-------------

======================== ============ ============ ============ ============
Kind (mW)                Top 1.2      Top 1.3      Part. 1.2    Part. 1.3
======================== ============ ============ ============ ============
Pads                     53.35        53.35        0            0
Partitions (2 each)      19.44        9.03         \-           \-
SRAMs                    0.12         0.12         0.39         0.24
Clock network            11.45        8.32         3.94         2.39
Sequential               20.07        5.09         4.86         1.54
Combinational            0.67         0.65         0.52         0.35
Total                    105.09       76.56        9.72         4.52
Core (total less pads)   51.75        23.20        9.72         4.52
======================== ============ ============ ============ ============

Registers and clock networks now take 17.4 of the 23.2 mW of core power, against 40.3 of 51.75.

Power by unit
-------------

Top, mW (``units.csv``; each unit with its leaf buffers):

=============================== ============ ============
Unit                            1.2          1.3
=============================== ============ ============
Registers ``u_regs``            11.21        1.57
Drop queue ``u_drop_queue``     4.28         0.90
Core clock tree, shared levels  3.94         3.41
Add queue ``u_add_queue``       2.78         0.57
Client add and steering table   2.20         1.36
Line receive units (3)          2.03         0.94
Line transmit units (3)         1.32         0.64
Clock-crossing FIFOs (6)        1.90         2.12
Spares                          0.60         0.86
Other shared clock trees        0.86         0.95
BIST ``u_mbist``                0.30         0.14
SPI ``u_spi``                   0.25         0.08
=============================== ============ ============

Partition, mW: secondary queue 2.53 to 1.04, receive 2.13 to 0.76, shared core clock tree 2.11 to
1.32, primary queue 1.36 to 0.56, the partition's own registers 0.55 to 0.13, egress 0.51 to 0.50,
transit 0.42 to 0.09, spares 0.10 to 0.10.

Clock trees
-----------

=================== ============= ============= ============ ============ =============
Clock               Tree cells    Tree mW       Gates        Gate mW      Register pins
=================== ============= ============= ============ ============ =============
core_clk (top)      970 / 1,573   9.70 / 6.58   18 / 371     0.03 / 0.65  4,776 / 4,780
line_clk            78 / 121      0.70 / 0.61   0 / 3        0 / 0.005    342 / 342
add_clk             174 / 255     0.38 / 0.45   6 / 15       \- / 0.02    615 / 615
east_rx_clk         140 / 228     0.34 / 0.34   6 / 15       \- / 0.03    606 / 606
west_rx_clk         131 / 205     0.32 / 0.32   6 / 15       \- / 0.03    605 / 605
core_clk (rpr_span) 1,089 / 665   3.94 / 2.39   239 / 264    0.46 / 0.53  2,338 / 2,342
=================== ============= ============= ============ ============ =============

Each pair is release 1.2 / release 1.3 (``clocks.csv``). The top's core tree has more cells, since
each of its 371 gates drives leaf buffers of its own and the tree builder balances the gated branches
against the free ones (22 levels, against 13), but it takes a third less power, because most leaves
now toggle only when their gate opens. The partition's tree lost 424 cells: the gated subtrees are
smaller, and the partition's insertion delay rose from 0.70 to 0.96 ns (its timing view's fastest
clock tree path), which the top's tree balances.

Register groups and duty
------------------------

At the top 3,366 of the 3,802 core_clk flops with a load duty below 1% and 719 of the 906 between 1 and
10% are now gated, in the partition 812 of 934 and 1,333 of 1,381 (``duty_bands.csv``). The groups of 8
bits or more that stay on a free clock (``registers.csv``) take 1.19 mW at the top and 0.15 mW in each
partition:

- ``u_client_add`` input and queue words, carry, descriptor and byte count (179 bits, 0.79 mW), and
  ``u_drop_queue`` read pointers, words left and request address (35 bits, 0.18 mW). Their enables
  come from a clock-crossing FIFO's flags, whose registers are cleared by both domains' resets, and
  synthesis infers no gate there. They are the next candidates for ``clock_gate`` instances.
- The line-rate input and output bytes, which load in most cycles, and the partition's STQ threshold
  copy, which must reload every cycle (review finding CG-2).
- ``u_rx.word_count``, whose enable is late, and one bit each of three partition counters.

The spare flops (68 at the top, 16 in each partition) stay on the free core clock and take 0.43 and
0.10 mW. Each level has one spare clock gate (``sg13g2_slgcp_1``) in the spare group nearest the core's
centre, its clock on a tree leaf, its test enable on ``scan_en``, its enable on a tie-low cell and its
output open, so that a metal change can give a spare group a gated clock.

SRAMs and pads
--------------

Access rates are those of release 1.2 (``srams.csv``), as the workload is the same. The macros take
0.12 mW at the top as before and 0.24 mW in the partition, against 0.39 mW. The partition's fall is in
the macros' internal power (the primary queue's macro from 0.093 to 0.048 mW, ``sram_power.csv``) at
the same access counts; its cause was not traced. The pads are unchanged
(``pads.csv``, ``pad_variants.csv``), 53.35 mW, of which 46.90 mW is the 10 pF board load's own.

Before and after
----------------

============================== ============= ============= ============= =============
Figure                         rpr_span 1.2  rpr_span 1.3  polydeuces    polydeuces
                                                           1.2           1.3
============================== ============= ============= ============= =============
power at the workload (mW)     9.72          4.52          105.09        76.56
core power (mW)                9.72          4.52          51.75         23.20
clock gates                    239           264           36            419
gated flops                    1,330         2,145         about 2,520   5,926
synthesized cells              8,558         9,048         24,724        20,765
routed logic cells             13,048        12,995        35,843        33,734
cell area (um2)                254,141       254,738       713,821       724,379
wire length (um)               1,277,660     1,282,000     3,646,090     4,143,520
setup slack, slow (ns)         +0.258        +0.040        +0.840        +0.734
hold slack (ns)                +0.083        +0.105        +0.079        +0.086
flat timing setup / hold (ns)  \-            \-            +0.474/+0.079 +0.038/+0.086
static IR drop, VDD            0.032%        0.032%        0.77%         0.23%
scan chain length              1,160/1,161   1,163         2,899         2,902
cut-through (cycles)           7 / 8         7 / 8         7 / 8         7 / 8
wrap / isolation (ns)          20,483 /      20,483 /      20,483 /      20,483 /
                               20,542        20,542        20,542        20,542
============================== ============= ============= ============= =============

The top's synthesized cells fell by 3,959 because the gates replace the registers' hold multiplexers.
Its wire grew by 14%, most of it the gated clock branches. Setup slack fell at the partition from
+0.258 to +0.040 ns and in flat timing from +0.474 to +0.038 ns. The partition's worst path starts at
the secondary queue's ``open_free``, whose clock arrives about 0.4 ns late behind its gate, and runs
through the read request logic to ``u_stq.u_ram2.read_issued``, the new register that opens the read
register's gate and takes the request that goes to the macro's pins. Both still pass in every mode and
corner. The four chains hold
2,902 flops each, every chain one partition segment of 1,163 and 1,739 top flops, with no gate on a
chain. Cut-through stays at 7 cycles unwrapped and 8 wrapped on the RTL and the routed netlists, and the
wrap and isolation times are those of release 1.2.

Layout
------

The first top layout with the gates failed global routing, 4,250 of congestion against 854 for release
1.2, around the north strip's lower edge, beside the east receive FIFO and between the south macros.
Synthesis names the gates it infers after no module, so the north strip's region, which takes its
members by name and by the cells that feed only them, left the register file's gates outside its edge,
and their gated clocks crossed it. A first retry with the tree's non-default rule on its root levels
alone did not help (4,250). With the regions taking a gate in by its loads, the same RTL routed with
355, and the release RTL with 3,293, which the global router finished without its congestion error; the
detailed router ended with no violation. The tree keeps the non-default rule on its root levels only.

Function
--------

Every bench run passed on the RTL and on every netlist, the BIST runs with faults included
(``+test=bist +bist_faults``, which checks that a run after a failing run reports only its own
faults). The review's cases (``make config-copy-rtl``, ``make counter-clear-rtl``) pass and their
negative tests fail as they must. Sign-off's mutants pass at both levels. The partition has one new
survivor: ``u_stq.u_ram1.read_issued`` stuck at 1 on the enable of its read register's gate. A gate
held open loads the same data in more cycles, so no bench can see it; it changes only power. In the
CG-1 check of the partition's BIST stage, the faulty enable of the finding (the incoming enable and
clear alone) left both partitions' stages in BIST mode, and the bench's BIST and workload runs failed
with 62 class A frames lost. ``checks/bist_tb.sv`` did not catch that fault, since it reads only the
BIST results.

What was not measured
---------------------

- The workload still has no frame addressed to the node, so the drop port is idle (``runs/power_1_2.rst``).
- Only the typical corner, as sign-off runs it. Glitches are not counted.
- Candidate 6 was not done, and the groups listed above stay ungated.
