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

1. Hold ``rst_n`` low from power-up with ``spi_cs_n`` high, ``test_mode`` and ``scan_en`` low, and
   all clocks running. ``spi_cs_n`` must still be high when ``rst_n`` is released. The transmit and
   drop pins and ``add_ready`` are undefined until ``rst_n`` has been asserted, and can show a data
   byte, so the framers and the host ignore them until then. While ``rst_n`` is low the ports send
   idle and ``add_ready`` is 0.
2. Release ``rst_n``. Every register is at its reset value, and CONTROL is 0, so all domains run.
3. Read ID (0x00) and check that bits [31:8] read 0x525052. Bits [7:4] give the all-layer revision and
   bits [3:0] the metal revision, 0x50 for releases 1.5 and 1.6 (see Metal-only changes). This is valid as
   the first transfer after reset.
4. Write CONTROL = 0x10 to hold the core datapath while the node is configured.
5. Write MAC_LO and MAC_HI, STQ_THRESHOLD if the default 0x20 does not suit, and IRQ_MASK.
6. Run BIST (below) and check BIST_STATUS.pass. BIST leaves every entry of the steering table 0,
   which is an empty table, while its contents are undefined after power-up.
7. Load the stations into the steering table one entry at a time (STEER_ADDR, STEER_DATA_LO,
   STEER_DATA_HI, STEER_CMD = 1). Each station must lie within 16 entries of its hash. A host that
   does not run BIST writes all 512 entries instead, unused ones with valid = 0, since a lookup
   through stale entries probes more of them and releases ``add_ready`` later. With the data
   registers at 0, an empty entry takes two writes (*Polydeuces-RPR interface*, Steering).
8. Write CONTROL = 0 to release the datapath. ``add_ready`` rises within a few ``add_clk`` cycles.
9. Read PROT_STATUS and IRQ_STATUS, and write 1s to IRQ_STATUS to clear the changes seen at start.

When the host learns of a span failure (``irq_n``, PROT_STATUS) and has updated its topology, it
sets the steer bit for that span in PROT_CTRL and reloads the hop counts of the steering table. When
the span recovers it clears the bit.

Known behaviour and limits
--------------------------

- ``add_ready`` is 1 only while both halves of the add queue can take a maximum frame, so a client frame
  that waits for one ringlet's egress holds back adds for the other ringlet as well (*Polydeuces-RPR
  interface*, add_ready).
- The output pads' Liberty limits (0.7 to 2.6 pF of load, 1.2 ns of slew) lie below the board's 10 pF.
  Timing uses the pads' delay tables, which reach 10 to 30 pF, at that load; sign-off holds the load to
  the tables' range and does not judge the slew at those pins.
- At the fast corner the SRAMs are timed with their 1.32 V, -55 C view, since the kit has none at
  -40 C, so figures at their pins at that corner are estimates.
- While a protection move waits behind the other egress's, the held egress starts no frame and
  drains no queue, also in drop, so frames that arrive then leave under the new state, or are dropped
  as full if a queue fills (*Polydeuces-RPR specification*, Protection).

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

================ ============== ============ ================
Chain            Partition      Top flops    Length
================ ============== ============ ================
0                1,163 (west)   1,740        2,903
1                1,163 (west)   1,741        2,904
2                1,163 (east)   1,740        2,903
3                1,163 (east)   1,741        2,904
================ ============== ============ ================

Each chain shifts through its partition segment first and then through the top's flops. The lengths
are those of the routed netlist, with 8 lockup latches. No test pattern set has been
generated yet, so no pattern count or fault coverage is given.

Metal-only changes
------------------

Both levels carry spare cells, and the ID register's revision byte comes from tie cells, so that a logic
fix or a new revision after the masks are made changes only metal and via layers.

Each spare group holds two ``sg13g2_inv_1``, one ``sg13g2_buf_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_a21o_1`` (AND-OR), ``sg13g2_mux2_1`` and ``sg13g2_dfrbp_1``, and two
``sg13g2_tielo`` cells that hold every spare input low. The outputs are open. Instances are named
``spare_g<N>_<kind>_<k>`` with the kinds ``inv``, ``buf``, ``nand2``, ``nor2``, ``andor``, ``mux2``,
``flop`` and ``tie``, and the tie nets ``spare_g<N>_low_<k>``. The flow places the groups after scan
stitching and the placement repairs, where the standard cells are, so that every cell of the level has a
group within 200 um of it on the routed layout. The gates and tie nets are marked dont_touch, so the
repairs leave them alone, and no spare is on a scan chain. ``make spare-map-<level>`` measures the
distances on the final DEF and draws the spare map (``runs/rpr_span_spares.png``,
``runs/polydeuces_spares.png``).

The spare flop's clock pin is a leaf of the ``core_clk`` tree from the start, so a change needs no clock
wire and the tree keeps its balance. Its reset is on the tie net, which holds it in reset with Q at 0. A
change that uses it cuts ``RESET_B`` from the tie and joins it to the reset net of a register of the same
domain nearby, and joins D and Q to the logic. A flop for another clock domain needs its clock pin moved to
a leaf net of that domain's tree, which adds one clock pin to that leaf.

The revision byte of ID (bits [7:0]) comes from eight pairs of ``sg13g2_tiehi`` and ``sg13g2_tielo``
(``u_regs.u_revision.g_bit[<bit>].u_high`` and ``.u_low``), each bit's net joined to the cell of its value.
Bits [7:4] are the all-layer revision and bits [3:0] the metal revision. The byte names a set of masks
and steps only for masks that differ from a set already made. Masks that differ in metal and via layers
alone step the metal revision, by joining the changed bits' nets to the other cell of their pairs; masks
that differ in any other layer step the all-layer revision and start the metal revision at 0. No masks have
been made, so releases 1.5 and 1.6 both read 0x50.

``make eco-<level> ECO_CHANGE_<level>=FILE`` applies a change to the level's routed database. On its first
run it keeps the final database and GDS as the base in ``build/eco/<level>/``. It locks every cell, maps
each new gate onto the nearest free spare of its kind, destroys the wires of every net it touched and routes
them again, and stops on a router marker, a wiring fault, an antenna violation (a diode would be a new cell)
or a cell that moved. It then writes the final database, DEF, netlist and GDS at the level's usual paths,
and at the partition the abstract and timing views. ``make eco-compare-<level>`` compares the new GDS with
the base on every base layer (the kit's front-end layers through contacts and every other layer below the
metal stack), and passes only if they are equal. The change file sets ``change`` to a list of steps:

============================================ ================================================================
Step                                         Effect
============================================ ================================================================
``gate NAME KIND {PIN SOURCE ...} ?INST?``   A new gate on the nearest free spare of KIND to the existing pins
                                             it joins, renamed INST if given (a register takes the name that
                                             synthesis gives it, so that the equivalence checks pair it).
``move INST PIN SOURCE``                     An existing pin joins another net.
``driver SOURCE INST PIN``                   INST/PIN takes over the driving of SOURCE's net (a revision bit).
============================================ ================================================================

A SOURCE is ``{pin INST/PIN}`` (the net on an existing pin), ``{gate NAME/PIN}`` (a new gate's pin) or
``{net NAME}``. The run records in ``runs/eco_trial.rst`` show one such change at each level.

Hand-off views
--------------

``make handoff`` writes the views of the chip (``polydeuces``) and of the partition (``rpr_span``) into
``build/handoff/<level>/``. It takes them from the final layouts in the build folder of the checkout, so
the views come from the commit that builds them. It does not rebuild a layout. It stops when a final
database, GDS or partition view is missing, or when a GDS or partition view is older than the database it
was made from.

======================== ============================ ===========================================================
View                     File                         Contents
======================== ============================ ===========================================================
GDS                      ``<level>.gds``              The final layout. The chip's has the seal ring and fill,
                                                      with the partition, SRAM, pad and bond pad layouts merged.
LEF                      ``<level>.lef``              The abstract with outline, pins and blockages. The
                                                      partition's is the one that the chip was placed with.
Liberty                  ``<level>_<corner>.lib``     Timing view at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
                                                      ``fast_1p32V_m40C``. The partition's are those that the
                                                      chip was built and signed off with.
Netlist                  ``<level>.v``                Final Verilog netlist with the scan chains stitched. Fill
                                                      and decap cells are left out, and so are the bond pads,
                                                      pad ring corners and pad fillers, which have no timing view.
Netlist with supplies    ``<level>_pg.v``             The same netlist with every supply connection, and with
                                                      the fill and decap cells.
SPEF                     ``<level>_<corner>.spef``    Parasitics of the final layout at each corner.
SDC                      ``<level>_<mode>.sdc``       Constraints of ``func``, ``shift`` and ``bist``, one file a
                                                      mode.
======================== ============================ ===========================================================

The chip's netlist holds the partition as the cell ``rpr_span`` (``u_span_west`` and ``u_span_east``), whose
netlist, views and parasitics are the partition's own. The chip's abstract has 79 pins. Each of the 75
signal pins is the port shape of the final layout, a 70 x 3 um Metal5 rectangle at the inner edge of its
bond pad. Each supply pin (``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``) is the set of its bond pads on TopMetal2.

Timing views and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are made and read with the cell Liberty of the flow platform, whose standard cells are at
revision 0.1.3, as the layout and sign-off are. The kit's own copy in ``libs.ref`` is at revision 0.1.4 and
gives other delays, so it must not be used to time the hand-off netlists.

Each SDC is the level's constraint file, read in a timer session on the final database with the mode set,
and written out again. It stands alone, without the mode variable or sign-off's helper, names every object
in full and propagates every clock. The partition's port delays count from a register near the mean clock
arrival, which the file names. That register is chosen once, at the slow corner with the slow SPEF, while
sign-off chooses it afresh at each corner, so hold slack at the partition's ports can read a few
picoseconds apart from sign-off's.

The chip's timing views are written one corner a session, in the ``func`` mode with the SPEF of that corner.
The driving cells of the SDC are left out, because the model would count their delay into every arc. Like
the partition's views, they leave out exceptions with ``-through`` or ``-to`` (the bound on ``irq_n`` and the
scan data pins, for example), so on those paths they can be tighter than the layout.

Parasitics
~~~~~~~~~~

The SPEF files are extracted in the flow from the final database with the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``), which are the rules that sign-off reads. Sign-off times the slow corner with
12% more capacitance than the rules give and the fast corner with 12% less. Each file carries that share as
its capacitance unit (``*C_UNIT 1.12 PF``, ``1 PF`` and ``0.88 PF``), so a reader that honours the unit sees
sign-off's corners. The chip's files leave out the 75 nets from its ports to the pads' ``pad`` pins. Their
metal is the bond pad and the pad cell's pin, which the pad's Liberty already counts, and sign-off leaves
them out as well.

Checks
~~~~~~

Each view is read back as its user reads it. The timer only warns of an object that matches nothing, so a
read passes only when its log has its PASS line and no warning or error. Warnings that name a kit file are
the kit's own (its pad LEF has no ``END LIBRARY``) and are not counted. ``make handoff-check`` runs the reads
alone.

============================ =============================================== ==========================================
View                         Read by                                         Passes when
============================ =============================================== ==========================================
LEF                          the router, on the kit's technology LEF alone   the level's macro is defined with pins
Liberty                      the timer, alone                                the level's cell is defined with pins
Netlist and each SDC         the timer, with the slow Liberty of the cells,  the netlist links, and the SDC reads and
                             SRAM, pads and partition                        defines a clock
Netlist and the SPEF files   the timer, with the same Liberty                each file reads, and every driver is
                                                                             annotated but those of the chip's port
                                                                             nets and outputs that drive nothing
                                                                             (spares, unused revision ties)
Netlist with supplies        the router, with the cells' LEF and Liberty     the netlist links, and every supply pin
                                                                             is on a net
============================ =============================================== ==========================================

``make handoff-selftest`` must see each read refuse a broken copy of a view: the chip's ``func`` SDC with
``add_ready`` renamed, the partition's netlist with one cell on an unknown master, its netlist with supplies
with one ``VDD`` pin left open, its slow SPEF with a port net renamed, its abstract cut short, and its slow
Liberty with the cell renamed.

The GDS is copied as sign-off checked it and is not read back here. The reads match names, and do not
compare delays or capacitances with sign-off.

The bond list by lead follows the pad order in *Pads* above, and the note for the tester is *BIST and scan
for the tester*. SRAM timing at the fast corner rests on the macro's 1.32 V, -55 C view, since the kit has
none at -40 C, and figures at its pins at that corner are estimates.
