Release 1.4: five repairs at the pins
=====================================

Release 1.4 repairs five faults of release 1.3 that a host or a span could meet in legal use. Each has
a case in a bench under ``checks/`` that failed on release 1.3's RTL and passes on the repaired one,
and a negative test that restores the old cause in a copy of the RTL by a counted sed. The cases run
in CI (``make cases cases-selftest``) and in ``make signoff``. The all-layer revision steps to 4 (ID
0x52505240). Both levels were laid out again from the repaired RTL and signed off.

Repairs
-------

========================== ================================== ==========================================
Fault                      Cause                              Repair
========================== ================================== ==========================================
a line soft reset sent     the three ``line_tx`` took the     the transmitters take the chip reset alone
idle straight after a data line domain's reset, which         through a synchronizer of their own, and
byte, with no 0xFE         CONTROL[3] asserts                 the soft reset reaches them through their
                                                              FIFO's closed flag
a start driven at the edge ``u_rx_add`` registered            a start is taken while ``add_ready`` was 1
where ``add_ready`` fell   ``add_ready`` with the start, one  at the last edge or the one before, and the
was refused, though the    edge after the host sampled it     admission counts starts in the add domain
host had sampled 1                                            against a Gray count of releases
an add domain reset        the admission cleared its toggles  a reset leaves one release pending, granted
reopened ``add_ready``     on a close and skipped the room    only with 203 free words in both halves
over a full half           check
a cut-through frame behind a cut-through start and a wrap     both need count seen + held word <
a paced frame lost or      grant needed room for the header   ``CUT_LIMIT`` = (8 x ``DEPTH`` - 21) / 9,
merged its end word        alone, which pacing left           and queued words are paced one entry lower
                                                              (2 at depth 6, was 3)
a flap left an egress in   ``held`` was masked in the cycle   ``held`` is the controller's hold itself
drop for a second frame    in which the egress took its
                           request
========================== ================================== ==========================================

Cases
-----

Each case's verdict on a copy of the repaired RTL with release 1.3's cause restored (its negative
test, which gives the same lines as release 1.3's RTL), and on the repaired RTL at a FIFO depth of 6
and on a copy at 16:

================== ============================================================ ================================
Case               Release 1.3's cause                                          Repaired
================== ============================================================ ================================
``soft-reset-tx``  east_tx: the frame cut by the line reset ended with control  SOFTRESET PASS at 6 and 16
                   07 after 588 bytes, not with the error character (25 checks)
``add-start``      falling edge after an empty frame: add_refused grew by 1,    ADDSTART PASS at 6 and 16, with
                   wanted 0 (10 checks)                                         the listed miss below
``add-reset``      add_ready is 1 while a half of the add queue has 58 free     ADDRESET PASS at 6 and 16
                   words; the first frame left on west_tx with byte 32 on
                   differing
``cut-end``        20 of 138 tries damaged Y, the first: Y left as 1449 bytes   CUTEND PASS, 142 tries at 6 and
                   ending with 0xfe (43 of 147 at depth 16)                     145 at 16
``wrap-flap``      16 of 16 flaps did not leave the east egress forwarding      WRAPFLAP PASS, worst return to
                   within 20849.8 ns, the first read 0x121                      forward 20,225.5 ns
================== ============================================================ ================================

The trial room of the cut-through start (count seen + held word < ``DEPTH`` - 3) still merged Y's end
word at depth 16 behind eight minimum frames ("17 of 16 entries counted"), because each word ahead can
take nine byte slots on the line against the eight in which Y's words arrive. A smaller room alone
then left frames right behind a paced frame without room (52 cycles, no wrapped probe cut through in
``make cut-through-rtl``), so the pacing limit sits one entry below the cut-through room.

Listed miss: the rise of add_ready
----------------------------------

At the edge at which ``add_ready`` rises, a host that drives its starts on the rising edge of
``add_clk`` sampled 0 and will retry, while the chip's locked bench drives its starts on the falling
edge, samples the value launched at the rising edge before, and expects that start taken. A design
that refused the start made the main bench fail 8 of its 18 runs at the top (lost client frames and
570.73 Mb/s in the workload). A copy of the bench whose source samples at the rising edge passed all
its runs on both the refusing and the taking design. The design takes the start, as the bench does,
and ``add-start`` reports the 4 checks of the rising-edge case as a listed miss, held to its row
``add-start:rise`` in ``signoff/pending``. The interface states the rule as built.

Layout
------

The first top layout of the repaired RTL stopped at global routing::

    [INFO GRT-9011] Tightest area (417.6, 1252.8) (446.4, 1281.6) um: 230% of what detailed routing can fill; 1.9% of the die is above 100%.
    [INFO GRT-1286] Routing has little room in the area from (1166.4, 532.8) to (1936.8, 604.8) um: 389 nets must cross its edge
    [ERROR GRT-0116] Global routing finished with congestion.

The placement had drawn 351 of the add FIFO's 535 cells, 148 of the add receiver's 181 and 193 of
``client_add``'s 568 above the south strip into the central channel, pulled by their counter and
steering nets to the register file. A layout of the line repair alone, made at 4 threads, had kept
them in the south strip. Most of the overflow lay in the channel and its mouths, among the add path's
nets. A south strip region for the add path kept it in place but pushed the add and drop queues'
logic out of the strip, since the legalizer keeps other cells out of a region, and placement slack
fell to -5.02 ns. A soft placement blockage over the channel, between the partitions' outlines, kept
the add path in the south strip (4 cells above it) and left the channel to the crossings and buffers.

================================= ============ ============== =============== ============
Top layout                        Cells in the Overflow at    Global route    Setup at
                                  channel      global route   wire length um  global route
================================= ============ ============== =============== ============
no blockage                       692 (add)    12,485         5,207,853       stopped
south strip region                                                            -5.02 at
                                                                              placement
soft blockage over the channel    4 (add)      489            4,071,132       +0.764 ns
================================= ============ ============== =============== ============

Sign-off
--------

``make signoff`` from a clean checkout at 0a85247, build folder empty, at 8 threads:

Both levels gave SIGNOFF PASS, the partition with 28 checks (the kit's extra DRC rules and its power
goal included) and the top with 29 (its power goals included). Flat timing passed in every mode and
corner, and every project script with its negative test passed, the cases included. The run exited 0
in 48 minutes. The verdict lines are in ``signoff_excerpts.rst``::

    SIGNOFF PASS rpr_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS polydeuces: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    FLAT func slow_1p08V_125C setup 0.183 ns hold 0.267 ns
    FLAT shift fast_1p32V_m40C setup 17.299 ns hold 0.094 ns
    worst unwrapped: 7 core cycles, limit 8
    worst wrapped: 8 core cycles, limit 8

Figures that moved
------------------

============================== ============= ============= ================ ================
Figure                         rpr_span 1.3  rpr_span 1.4  top 1.3          top 1.4
============================== ============= ============= ================ ================
setup slack, slow (ns)         +0.040        +0.115        +0.734           +0.773
hold slack (ns)                +0.105        +0.122        +0.086           +0.095
flat timing setup, hold (ns)                               +0.038, +0.086   +0.183, +0.094
synthesized cells              9,048         9,187         20,765           20,691
cell area (um2)                254,738       254,963       724,379          698,063
wire length (um)                                           4,143,520        3,351,810
power at the workload (mW)     4.52          4.77          76.56            76.01
core power (mW)                4.52          4.77          23.20            22.31
IR drop, worst rail                                        0.23%            0.23%
wrap time (ns)                 20,483        20,584        20,483           20,584
isolation time (ns)            20,542        20,642        20,542           20,642
line rate (Mb/s), class A lost 622.08, 0     622.08, 0     622.08, 0        622.08, 0
scan chain lengths                                         2,902 each       2,903 and 2,904
============================== ============= ============= ================ ================

The wrap and isolation times rose by about one word time (100 ns), because a queued frame now leaves
its egress with one word fewer in the transmit FIFO: a maximum frame holds its egress for 1,600 byte
times in place of 1,592. Both stay within 20,849.9 ns. Wrap-ineligible frames dropped in the workload
went from 2 to 0 with the changed timing of the run.

Mutants
-------

The sign-off mutant check, on the locked bench, passed at both levels.
Partition 27 of 30 (16 of 20 control), top 27 of 30 (19 of 20 control), against 27 and 29 of 30 in
release 1.3. The partition's survivors 3 (the SRAM read register's gate held open), 26, 94, 102, 105
and 107 and the top's 4 and 90 are those of release 1.3, with their arguments in ``release_1_1.rst``
and the README. The new ones:

=========== ====================================================== =============================================
Survivor    Mutant                                                 Test or argument
=========== ====================================================== =============================================
rpr_span 12 ``wrp_in_eof`` inverted in ``take_wrap & ~wrp_in_eof`` In the cycle that takes a wrap frame's first
            (``wrap_open_next``)                                   word, the receiving egress then gives no grant
                                                                   for the second word, and from the next cycle
                                                                   on, with the frame open, it grants as before.
                                                                   A queued wrap frame's second word comes one
                                                                   core cycle later, within the 12 cycles in
                                                                   which the line takes a word, and a cut-through
                                                                   wrap frame's words are taken without grants.
                                                                   Frames have three words or more. Argued, not
                                                                   proved.
top 19      ``dropped_seen`` stuck at 0 in the ``add_abandoned``   ``add-start`` fails on it: 'falling edge after
            event                                                  an empty frame: add_abandoned grew by 1060,
                                                                   wanted 1' (a copy in ``add-start-selftest``)
top 20      the transmitters' reset synchronizer's test bypass     ``soft-reset-tx`` fails on it: 'east_tx: ctl
            input stuck at 1                                       0, data e8 while rst_n is low in test mode' (a
                                                                   copy in ``soft-reset-tx-selftest``)
=========== ====================================================== =============================================

The sign-off check runs the locked bench, so it still reports 19 and 20 as survivors.

Also run, and not run
---------------------

- ``make signoff-release`` on the same build passed under the release bars (29 and 30 checks, 26
  minutes), and ``make equiv-rpr_span``, ``make equiv-polydeuces`` and the partition's routed netlist
  proof (``EQ_NETLIST=final.v``) gave EQUIVALENT. ``make drc-extra`` on the
  top's GDS (6 jobs within 20 GB, beside the release run) ended in 59 minutes with no hand step: 576
  Pad.kR and 6 Pad.d1R markers in 2 of 272 rules, the bond pad markers of release 1.3.
- The ECO trial of ``eco_trial.rst`` was not repeated: its patch and change files apply at 95eda52 and
  to release 1.3's layouts only.
- The case benches read internal signals and run on the RTL only.
- The cut-through room is simulated at depths 6 and 16. At the depths between, it rests on the
  condition given in the specification (FIFO depth and pacing), which holds at every depth from 6 to
  16.
