Polydeuces-RPR integration notes
================================

Polydeuces-RPR is delivered as a complete chip with its pad ring, for a 100-lead QFP. The die is
2,986 um square with 89 pads (75 signal, 14 supply). Its functional behaviour at the pins is given in
*Polydeuces-RPR interface*, and its structure, floorplan and budgets in *Polydeuces-RPR
specification*.

Pads
----

Every output pad is ``sg13g2_IOPadOut16mA`` and every input pad ``sg13g2_IOPadIn``. Each edge has
one 1.2 V pair (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``), and the east, west and south edges add
one 3.3 V pair (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``). The instance of a pad is
``u_pad_<port>``, with the bit number after an underscore for a bus (``u_pad_add_data_3``), and
``u_pad_vdd_<edge>`` and so on for supplies. Pads are listed in order, south and north from west to
east, east and west from south to north.

======= ===== =================================================================================
Edge    Pads  Order
======= ===== =================================================================================
south   25    ``drop_ctl``, ``drop_data`` 7 to 0, ``drop_clk``, IOVSS, IOVDD, VSS, VDD,
              ``add_clk``, ``add_data`` 0 to 7, ``add_ctl``, ``add_ready``
west    24    ``west_tx_clk``, ``west_tx_data`` 0 to 7, ``west_tx_ctl``, IOVSS, IOVDD, VSS, VDD,
              ``west_rx_clk``, ``west_rx_data`` 0 to 7, ``west_rx_ctl``
east    24    ``east_tx_clk``, ``east_tx_data`` 0 to 7, ``east_tx_ctl``, IOVSS, IOVDD, VSS, VDD,
              ``east_rx_clk``, ``east_rx_data`` 0 to 7, ``east_rx_ctl``
north   16    ``span_fail_west``, ``span_degrade_west``, ``test_mode``, ``scan_en``, ``rst_n``, VDD,
              ``core_clk``, VSS, ``line_clk``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
              ``spi_miso``, ``irq_n``, ``span_fail_east``, ``span_degrade_east``
======= ===== =================================================================================

The bond list by lead follows this order around the die.

Clocks and constraints
----------------------

Constraints are in ``constraints/polydeuces.sdc`` for the chip and ``constraints/rpr_span.sdc`` for
the partition. The mode (``func``, ``shift`` or ``bist``) is taken from the flow's mode variable or
from the sign-off environment.

=============================================== ===================== ==========================================
Clock                                           Period                Constraint at the pins
=============================================== ===================== ==========================================
``core_clk``                                    8.51 ns, 40 ns in     3% setup uncertainty, 50 ps hold
                                                ``shift``
``line_clk``                                    12.86 ns              reference for the generated clocks
``east_rx_clk``, ``west_rx_clk``, ``add_clk``   12.86 ns              data valid 1.0 ns (min) to 5.8 ns (max)
                                                                      after the clock
``east_tx_clk``, ``west_tx_clk``, ``drop_clk``  generated from        data needs 5.1 ns of setup into 10 pF,
                                                ``line_clk``,         hold 0
                                                divide by 1
``add_ready`` against ``add_clk``               12.86 ns              5.1 ns of setup at the pin, hold 0
``spi_sck``                                     50 ns                 40% of the period outside the chip each
                                                                      way, ``spi_miso`` launched on the rising
                                                                      edge and sampled a period later
=============================================== ===================== ==========================================

All six source clocks are asynchronous to each other. Each clock-crossing path is bounded by the
smaller of its two periods with ``set_max_delay -ignore_clock_latency`` and has no hold check. The
span status pins and ``rst_n`` are asynchronous and are bounded by one core period to their
synchronizers. ``irq_n`` is read by the host without a clock and is bounded by one core period.

In ``shift`` mode every domain runs on ``core_clk`` through its clock mux. The scan inputs and
outputs are timed against ``core_clk`` with 40% of the period outside the chip, and the forwarded
clock outputs carry ``core_clk`` and are timed as data.

The board must route each forwarded clock with its data, so that the 1.0 to 5.8 ns window holds at
the pins. The framers must accept transmit data with 5.1 ns of setup against the forwarded clock,
which the 16 mA pads give at 10 pF.

Bring-up
--------

1. Hold ``rst_n`` low with ``spi_cs_n`` high, ``test_mode`` and ``scan_en`` low, and all clocks
   running. ``spi_cs_n`` must still be high when ``rst_n`` is released.
2. Release ``rst_n``. Every register is at its reset value, and CONTROL is 0, so all domains run.
3. Read ID (0x00) and check 0x52505201. This is valid as the first transfer after reset.
4. Write CONTROL = 0x10 to hold the core datapath while the node is configured.
5. Write MAC_LO and MAC_HI, STQ_THRESHOLD if the default 0x20 does not suit, and IRQ_MASK.
6. Load the steering table one entry at a time (STEER_ADDR, STEER_DATA_LO, STEER_DATA_HI,
   STEER_CMD = 1). Every one of the 512 entries must be written, unused ones with valid = 0, because
   the contents are undefined after power-up and after BIST. Each station must lie within 16 entries
   of its hash.
7. Optionally run BIST (below), and reload the steering table after it.
8. Write CONTROL = 0 to release the datapath. ``add_ready`` rises within a few ``add_clk`` cycles.
9. Read PROT_STATUS and IRQ_STATUS, and write 1s to IRQ_STATUS to clear the changes seen at start.

When the host learns of a span failure (``irq_n``, PROT_STATUS) and has updated its topology, it
sets the steer bit for that span in PROT_CTRL and reloads the hop counts of the steering table. When
the span recovers it clears the bit.

BIST and scan for the tester
----------------------------

Memory BIST runs through SPI at the functional core clock (mode ``bist``).

1. Write CONTROL[4] = 1 (core datapath held).
2. Write BIST_CTRL = 1.
3. Poll BIST_STATUS until done (bit 1) is 1, or wait for ``irq_n`` with IRQ_MASK[5] set. A run
   takes 5,134 core cycles (43.7 us at 117.5 MHz).
4. Read BIST_STATUS.pass (bit 3) and BIST_RESULT. Bit n of BIST_RESULT is 1 for a failing macro.

============ ======================================================
Result bit   Macro (instance)
============ ======================================================
0            west PTQ (``u_span_west.u_ptq.u_ram.u_macro``)
1, 2, 3      west STQ (``u_span_west.u_stq.u_ram0``, ``u_ram1``, ``u_ram2``)
4            east PTQ (``u_span_east.u_ptq.u_ram.u_macro``)
5, 6, 7      east STQ (``u_span_east.u_stq.u_ram0``, ``u_ram1``, ``u_ram2``)
8            add queue (``u_add_queue.u_ram.u_macro``)
9            drop queue (``u_drop_queue.u_ram.u_macro``)
10           steering table (``u_client_add.u_steer_ram.u_macro``)
============ ======================================================

A start with CONTROL[4] = 0 sets BIST_STATUS.refused and does nothing else.

Scan uses ``test_mode`` = 1 for the whole test, which switches every clock domain to ``core_clk``
and makes every reset follow ``rst_n`` directly. ``scan_en`` = 1 shifts at up to 25 MHz. The four
chains enter on ``add_data[3:0]`` (chain n on bit n) and leave on ``drop_data[3:0]``. ``rst_n`` must
be held high during shift and capture unless a pattern tests it. The SRAMs are not in the chains and
are tested by BIST.

================ ============ ============== ================
Chain            Top flops    Partition      Length
================ ============ ============== ================
0                1,737        1,160 (west)   2,897
1                1,738        1,161 (west)   2,899
2                1,737        1,160 (east)   2,897
3                1,738        1,161 (east)   2,899
================ ============ ============== ================

These lengths are those of the placed netlist, with 8 lockup latches. No test pattern set has been
generated yet, so no pattern count or fault coverage is given.

Hand-off views
--------------

================================ ================================================================
View                             Contents
================================ ================================================================
GDS                              the chip with seal ring and fill, partitions and SRAMs merged
LEF                              the chip's abstract, and the partition's abstract
Liberty                          timing views of the partition at the three corners
netlist                          the final Verilog netlist of each level, scan chains stitched
SPEF                             extracted parasitics of each level at each corner
SDC                              constraints of both levels for ``func``, ``shift`` and ``bist``
bond list                        pads by lead in the order above
BIST and scan note               this section
================================ ================================================================

The Makefile builds these views from a clean checkout. SRAM timing at the fast corner rests on the
macro's 1.32 V, -55 C view, since the kit has none at -40 C, and figures at its pins at that corner
are estimates.
