Polydeuces-RPR test
===================

Polydeuces-RPR is tested through full scan, with four chains that the tester loads and unloads on the
client data pins, and through a March C- memory BIST that the tester starts and reads over SPI. Scan
covers the logic of both levels, and BIST covers the eleven SRAMs, which are not on the chains. Leads
are those of *Polydeuces-RPR bond list*, and the registers are those of *Polydeuces-RPR interface*
(Registers).

Test pins
---------

==================== ===== ===== ===========================================================
Pin                  Lead  Dir   Use
==================== ===== ===== ===========================================================
``test_mode``        93    in    1 for the whole scan test, 0 for BIST and in operation
``scan_en``          92    in    1 to shift, 0 to capture, 0 for BIST and in operation
``core_clk``         89    in    shift and capture clock (25 MHz), BIST clock (117.5 MHz)
``rst_n``            91    in    held at 1 in shift, chip reset before and after every test
``add_data[3:0]``    44-41 in    scan inputs of chains 3 to 0
``drop_data[3:0]``   31-34 out   scan outputs of chains 3 to 0 while ``test_mode`` is 1
``spi_sck``          86    in    SPI clock for BIST, mode 0, up to 20 MHz
``spi_cs_n``         85    in    SPI select for BIST
``spi_mosi``         84    in    SPI data in for BIST
``spi_miso``         83    out   SPI read data for BIST
``irq_n``            82    out   optional BIST done interrupt (IRQ_MASK[5])
==================== ===== ===== ===========================================================

Every input pad is a plain ``sg13g2_IOPadIn`` without a pull resistor, so the tester drives every input
in every test.

Scan
----

Test mode
~~~~~~~~~

``test_mode`` = 1 switches the chip into its scan configuration:

- The clock muxes of the line, east receive, west receive, add and SPI domains (``u_clkmux_*``) select
  ``core_clk``, so every register of the chip runs on ``core_clk``. The forwarded clock outputs
  ``east_tx_clk``, ``west_tx_clk`` and ``drop_clk`` then carry ``core_clk`` too.
- Every reset synchronizer passes ``rst_n`` straight through, the soft resets of CONTROL are forced
  inactive, and the SPI transfer logic is reset by ``rst_n`` alone, whatever ``spi_cs_n`` does.
- ``drop_data[3:0]`` carry the scan outputs instead of the drop port's data.

``scan_en`` = 1 makes every scan flop take its scan input and enables every clock gate through its test
enable. With ``scan_en`` = 0 the flops take their functional input and the gates follow their functional
enables.

Chains
~~~~~~

Each chain enters a partition segment from its ``add_data`` pin and continues through a segment of the
top to its ``drop_data`` pin. No chain inverts its data. The chip has 11,614 scan flops, 6,962 at the
top and 2,326 in each partition, and 8 lockup latches (``scan_lockup_1`` to ``scan_lockup_8``) where a
top segment changes clock tree. A lockup latch adds no shift cycle, so a bit reaches the scan output
after exactly as many shifts as its chain has flops.

===== =============== ================ ================= ========== ==============
Chain Scan in (lead)  Scan out (lead)  Partition segment Top flops  Length (flops)
===== =============== ================ ================= ========== ==============
0     add_data[0] 41  drop_data[0] 34  west 0, 1,163     1,740      2,903
1     add_data[1] 42  drop_data[1] 33  west 1, 1,163     1,741      2,904
2     add_data[2] 43  drop_data[2] 32  east 0, 1,163     1,740      2,903
3     add_data[3] 44  drop_data[3] 31  east 1, 1,163     1,741      2,904
===== =============== ================ ================= ========== ==============

The lengths are those that ``checks/scan_chains.tcl`` traced in the final layouts of the release
sign-off run (``make tester-files`` within ``make signoff``, at the commit that the README names), and
the shift simulation of the same run saw every chain's data leave after exactly its length.

Shift
~~~~~

Shift runs at 25 MHz (40 ns) on ``core_clk`` with ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1.
The ``shift`` mode of the constraints times it with the tester's inputs changing between 4 and 16 ns
after a rising edge of ``core_clk`` at its pin, and with the scan outputs valid from 24 ns after a
rising edge until the next one. A timing set that meets both windows, with ``core_clk`` high before the
first cycle:

====================== ====================
Event                  Time in the cycle
====================== ====================
inputs change          0 ns
``core_clk`` falls     10 ns
outputs strobed        25 ns
``core_clk`` rises     30 ns
====================== ====================

The simulation changes its inputs and compares its outputs 20 ns after each rising edge, with no cell
delays. It proves the chains' order and lengths, not the tester's timing.

The other inputs are held as the flush simulation held them: every receive and add input low apart
from the scan inputs, ``line_clk`` low, ``spi_cs_n`` and ``spi_mosi`` low, the span status pins low,
and ``spi_sck`` pulsed with ``core_clk``. By the RTL neither ``spi_sck`` nor ``spi_cs_n`` reaches a
register in test mode, but only the simulated levels were run.

Capture
~~~~~~~

A capture is a ``core_clk`` pulse with ``scan_en`` at 0 and ``test_mode`` still at 1. Every register of
the chip captures on that edge, through its own domain's clock tree, and the clock gates follow their
functional enables. ``rst_n`` stays at 1 unless a pattern tests it, and a low ``rst_n`` then resets every
register asynchronously, since the synchronizers are bypassed.

The ``shift`` mode of the constraints times capture at the shift period as well. The checks on a scan
flop's functional data input and on a clock gate's enable have no condition on the test enable, so that
mode times every path into a register at 40 ns on ``core_clk``, with setup and hold between the clock
trees of the functional domains (the flow's shift timing reports list ``/D`` endpoints). A capture faster
than 25 MHz is not timed in test mode.

SRAMs and pads in shift
~~~~~~~~~~~~~~~~~~~~~~~

Nothing holds the SRAMs during shift. Their enables, the BIST port select included, come from
registers on the chains, so each macro is read and written at random while the chains shift and its
contents are lost. The read registers in front of the macros are on the chains, and a capture loads
them from a macro whose contents the pattern does not know, so they must be masked in capture.

Nothing holds the pads either. The output pads have no enable, so every output follows its register and
toggles during shift: the transmit data and control outputs, ``drop_data[7:4]``, ``drop_ctl``,
``add_ready``, ``spi_miso`` and ``irq_n``, and the three forwarded clocks carry ``core_clk``. Only
``drop_data[3:0]`` are compared.

Entering and leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock muxes are plain ``sg13g2_mux2_1`` cells, and a change of their select under a running clock can
pass a runt pulse into a domain. ``test_mode`` therefore changes only while ``core_clk`` is held low and
the functional clocks are stopped. ``scan_en`` changes in the input window of a cycle, like the other
inputs, but every mode of the constraints holds it constant, so its delay through the scan enable tree is
not timed. After the scan test the registers hold shifted data and CONTROL may hold any soft reset, so
``test_mode`` and ``scan_en`` go to 0, ``rst_n`` goes low, the functional clocks start, and the chip is
brought up as in *Polydeuces-RPR integration notes* (Bring-up), with ``spi_cs_n`` high when ``rst_n`` is
released.

Memory BIST
-----------

March C- runs on all eleven SRAMs in parallel at the functional ``core_clk`` (117.5 MHz), with
``test_mode`` and ``scan_en`` at 0 and all clocks running. A start is accepted only while the core
datapath soft reset (CONTROL[4]) is held.

Register sequence
~~~~~~~~~~~~~~~~~

==== ============================ ================== =====================================================
Step Access                       Value              Purpose
==== ============================ ================== =====================================================
1    ``rst_n`` low, then high     ``spi_cs_n`` high  chip reset
2    read ID (0x00)               0x52505250         SPI path and revision, 0x50 for releases 1.5 and 1.6
3    write CONTROL (0x01)         0x00000010         hold the core datapath, which BIST needs
4    write IRQ_STATUS (0x07)      0x0000003F         clear stale events, so that bit 5 belongs to this run
5    write BIST_CTRL (0x09)       0x00000001         start
6    read BIST_STATUS (0x0A)      0x00000001         busy, repeated until bit 1 (done) reads 1
7    read BIST_STATUS (0x0A)      0x0000000A         done and pass
8    read BIST_RESULT (0x0B)      0x00000000         no failing macro
9    read IRQ_STATUS (0x07)       bit 5 set          BIST done event
==== ============================ ================== =====================================================

Instead of polling, the tester can wait for the run time below, or for ``irq_n`` with IRQ_MASK[5] set.
After a passing run the queues are empty and the steering table holds no station, so the host loads
the table before it clears CONTROL[4].

Run time
~~~~~~~~

Each macro sees {up w0}, {up r0 w1}, {up r1 w0}, {down r0 w1}, {down r1 w0}, {down r0}, with the same
data on all 64 bits, one operation per core cycle. The macros run together, so the run time of one
macro is that of the whole run.

======================================================== ===========
Phase                                                    Core cycles
======================================================== ===========
settle, functional enables low before the BIST enable    2
enter, BIST enable high, no access                       2
March C-, 10 operations at each of 512 addresses         5,120
leave, no access before the BIST enable falls            2
drain, last compares reach the fail bits                 8
run (43.7 us at 8.51 ns)                                 5,134
======================================================== ===========

The start takes effect within 10 core cycles after the 48th ``spi_sck`` edge of the BIST_CTRL write,
so done is set at most 5,144 core cycles after that edge.

Results
~~~~~~~

BIST_RESULT holds one fail bit per macro, cleared at the start and set by any mismatch of that macro.

===================== ===========================================================================
BIST_STATUS           Meaning
===================== ===========================================================================
0x00000001            busy
0x0000000A            done and pass, BIST_RESULT reads 0
0x00000002            done and fail, BIST_RESULT has a 1 for every failing macro
bit 2 (0x4) set       the last start was refused because CONTROL[4] was 0, until the next start
===================== ===========================================================================

==== ================ ===================================================
Bit  Macro            Instance
==== ================ ===================================================
0    west PTQ         ``u_span_west.u_ptq.u_ram.u_macro``
1    west STQ 0       ``u_span_west.u_stq.u_ram0.u_macro``
2    west STQ 1       ``u_span_west.u_stq.u_ram1.u_macro``
3    west STQ 2       ``u_span_west.u_stq.u_ram2.u_macro``
4    east PTQ         ``u_span_east.u_ptq.u_ram.u_macro``
5    east STQ 0       ``u_span_east.u_stq.u_ram0.u_macro``
6    east STQ 1       ``u_span_east.u_stq.u_ram1.u_macro``
7    east STQ 2       ``u_span_east.u_stq.u_ram2.u_macro``
8    add queue        ``u_add_queue.u_ram.u_macro``
9    drop queue       ``u_drop_queue.u_ram.u_macro``
10   steering table   ``u_client_add.u_steer_ram.u_macro``
==== ================ ===================================================

In the ``make tester-files`` run the routed chip read BIST_STATUS 0x0000000A after 15 busy reads,
BIST_RESULT 0x00000000 and IRQ_STATUS 0x00000020. With one cell of the steering table stuck at 1 (the
stuck-cell SRAM model and arguments of ``make bist-final-stuck-10``, run on the same netlists) it read
BIST_STATUS 0x00000002 and BIST_RESULT 0x00000400.

Tester files
------------

``make tester-files`` traces the chains of the final layouts, runs the scan shift and BIST simulations
on the routed netlists with a dump of every cycle and transfer, and converts the dumps. It writes
``build/tester/scan_flush.pat`` and ``build/tester/bist_sequence.txt``. The converters
(``checks/tester_scan_flush.py``, ``checks/tester_bist_sequence.py``) refuse a dump whose simulation
did not pass, a dump cut short, an output that differs from what the bench expected, a chain whose
length differs from the traced chain file, and a chip input that the file leaves undriven.
``make tester-files-selftest`` shows them failing on a flipped scan output and on cut dumps. Both files
name the netlists they were made from with their SHA-256, and are made again whenever the layout
changes.

Both files are plain text. A line that starts with ``#`` is a comment, and words are separated by
spaces.

Chain flush pattern
~~~~~~~~~~~~~~~~~~~

``scan_flush.pat`` shifts a random pattern through all four chains, long enough to fill and empty the
longest (5,798 cycles), with ``scan_en`` and ``test_mode`` at 1 throughout.

==================================== =======================================================================
Line                                 Meaning
==================================== =======================================================================
``format scan_flush 1``              file format and its version
``period_ns 40``                     one row is one ``core_clk`` cycle
``clock core_clk low 0 rise 20``     the simulated clock, low for the first half of each cycle
``hold PIN VALUE``                   an input held for the whole pattern, a bus as binary, MSB first
``follow PIN core_clk``              an input driven with ``core_clk``
``chain K in PIN out PIN ...``       chain K, its pins, its length in flops (``length``) and whether it
                                     inverts (``inverted``)
``columns cycle ...``                names of the row's columns after the cycle number
``cycles N``                         number of rows
row                                  cycle number, then ``scan_en``, ``test_mode``, ``add_data[0]`` to
                                     ``add_data[3]`` and ``drop_data[0]`` to ``drop_data[3]``
``end``                              last line
==================================== =======================================================================

In row c the inputs are those that the rising edge of cycle c takes, and the outputs are those expected
before that edge, after c shifts. Inputs are 0 or 1. Outputs are 0, 1 or X, and X is not compared:
before a chain's length in shifts its output is the unknown state of the chip. The pattern has 5,808
cycles, twice the longest chain, and the simulation compared each chain from its length to the last
cycle (2,905 or 2,904 cycles).

BIST register sequence
~~~~~~~~~~~~~~~~~~~~~~

``bist_sequence.txt`` is the sequence above as the simulation ran it, with 15 busy reads before the
read that saw done.

======================================================== ===============================================
Line                                                     Meaning
======================================================== ===============================================
``format bist_sequence 1``                               file format and its version
``clock PIN PERIOD_NS``                                  a free-running clock
``spi mode 0 sck_period_ns 50 ...``                      SPI framing of *Polydeuces-RPR interface* (SPI):
                                                         clock period and clocks of a write and a read
``hold PIN VALUE``                                       an input held throughout (receive and add inputs
                                                         at the idle character)
``columns ...``, ``steps N``                             column names and number of steps
step                                                     number, wait, operation, address, data, mask
``end``                                                  last line
======================================================== ===============================================

The wait is in whole core cycles, rounded up: for the first step the time ``rst_n`` is held low from the
start, for the first transfer the time from the release of ``rst_n``, and otherwise the time from the
rise of ``spi_cs_n`` that ends the step before to the fall of ``spi_cs_n`` that starts this one. The
operation is ``release`` (``rst_n`` rises), ``write`` or ``read``. Address and data are hexadecimal. For
a read the data is what the simulation read, and the mask gives the bits that the bench checked and the
tester compares. The first busy read compares bits 1 and 0, and the later busy reads, which only pace the
polling, have a mask of 0. Replayed with these waits, the read that expects done takes the status about
0.6 us (70 core cycles) after the latest end of the run that the start allows. In the simulation
``spi_cs_n`` falls half an ``spi_sck`` period before the first rising edge and rises half a period after
the last falling edge.

Not delivered
-------------

- No ATPG patterns are generated, so there is no stuck-at or transition pattern set, pattern count or
  fault coverage. The flush pattern tests the chains only.
- No capture was simulated, and capture faster than the shift period and the delay of ``scan_en`` to
  the scan flops are not timed.
- The tester files come from simulations without cell delays. The shift timing set above is derived from
  the ``shift`` constraints and has not been simulated.
- BIST reports one pass or fail bit per macro, with no failing address or bit.
- The BIST sequence was simulated only with every functional clock running and the receive and add
  inputs at the idle character, and the flush only with the held levels listed in its file.
