Polydeuces-RPR specification
============================

Polydeuces-RPR is a node chip for a dual-ringlet Resilient Packet Ring. It sits in a 100-lead QFP
between two OC-12 framers (the east and west spans) and a host FPGA, which adds and takes client
frames and configures the node over SPI. The core runs at 117.5 MHz (8.51 ns) and moves one 64-bit
word per cycle on each ringlet, twelve times the word rate of a 622 Mb/s line. On a span failure the
node wraps the traffic bound into that span onto the other ringlet, and after the host has updated its
topology it steers and unwraps. It is built on IHP SG13G2 with eleven 512x64 SRAMs, full scan and a
March C- memory BIST.

What is seen at the pins and registers, to the cycle where it matters, is given in
*Polydeuces-RPR interface*. This document gives the structure, budgets, floorplan and protocols behind it.

Levels and units
----------------

The design has two levels, and both are signed off. The partition ``rpr_span`` is hardened once and
placed twice. ``u_span_west`` holds the receive and transit units of ringlet 0 (which arrives on the
west span) and the transit queues and egress of ringlet 1 (which leaves on the west span).
``u_span_east`` holds the mirror. The east copy is placed mirrored about the vertical axis, so that
the outer edge of each copy faces its own pads.

=================== ======== ===== ==================================================================
Unit                Level    SRAMs Function
=================== ======== ===== ==================================================================
``rx_unit``         rpr_span       HEC and FCS check at 64 bits a cycle, header parse, drop copy,
                                   closing of cut frames
``transit_unit``    rpr_span       strip or pass, TTL decrement, HEC rewrite, stomp of a bad passing
                                   frame
``primary_queue``   rpr_span 1     class A transit queue (PTQ)
``secondary_queue`` rpr_span 3     class B and C transit queue (STQ), one address space
``egress_select``   rpr_span       frame-boundary choice over cut-through, PTQ, STQ, adds and the
                                   wrap input, pacing, wrap output
``line_rx`` x3      top            bytes to words in the east, west and add receive clocks
``line_tx`` x3      top            words to bytes in the line clock (east, west, drop)
``cdc_fifo`` x6     top            Gray-pointer clock-crossing FIFO, ``DEPTH`` entries of 70 bits
``client_add``      top      1     steering lookup, ring header build, HEC
``add_admission``   top            ``add_ready``, admission of one client frame at a time
``add_queue``       top      1     add frames, one 256-word half per ringlet
``drop_queue``      top      1     drop copies, one 256-word half per ringlet
``protection``      top            span status, wrap states, interrupt sources
``spi_slave``       top            SPI mode 0 and the register transfer
``reg_file``        top            registers, counters, steering table access
``mbist``           top            March C- sequencer and per-macro results
=================== ======== ===== ==================================================================

The partition's ports, by group:

====================================== ========= ==================================================================
Ports                                  Direction Meaning
====================================== ========= ==================================================================
``core_clk``                           in        core clock
``rst_n``                              in        core datapath reset, asserted low
``bist_rst_n``                         in        chip reset of the BIST logic, asserted low
``test_mode``, ``scan_en``             in        test mode and scan shift enable
``scan_in[1:0]``, ``scan_out[1:0]``    in, out   the partition's two scan segments
``rxf_*``                              in        read side of the receive FIFO: ``rxf_ready`` (out) pops a word while
                                                 ``rxf_valid`` is 1, ``rxf_count`` counts the entries that the read
                                                 side sees, ``rxf_reset`` is 1 while the FIFO is closed
``txf_*``                              out       write side of the transmit FIFO: a word is written when ``txf_valid``
                                                 and ``txf_ready`` (in) are both 1, ``txf_count`` (in) is the write
                                                 side's count, which can lag a read but never reads below the
                                                 entries held, ``txf_reset`` (in) is 1 while the FIFO is closed
``trs_out_*``, ``trs_in_*``            out, in   transit stream, joined wire to wire to the other partition, never
                                                 stalled
``wrp_out_*``, ``wrp_in_*``            out, in   wrap link, as in *Egress scheduler and wrap link*
``addq_*``                             in        the ringlet's half of the add queue, whole frames, ``addq_ready``
                                                 (out) pops
``dropq_*``                            out       drop copies, ``dropq_ready`` (in) may stall them
``cfg_mac``, ``cfg_stq_threshold``     in        node MAC and STQ threshold from the register file
``prot_span_fail``                     in        synchronized fail status of the span that the partition receives,
                                                 whose rise cuts a frame in flight
``prot_wrap_req``, ``prot_wrap_hold``  in        the egress's wrap request and hold from the protection controller
``prot_wrap_state``                    out       the egress's wrap state
``evt_*``                              out       a pulse of one core cycle per event, to the counters
``bist_en``, ``bist_men``,             in        BIST port from the March C- sequencer: enable, macro enable, write
``bist_wen``, ``bist_ren``,                      and read strobes, address, data and expected bit, compare and clear
``bist_addr[8:0]``, ``bist_data``,
``bist_expect``, ``bist_cmp``,
``bist_clear``
``bist_fail[3:0]``                     out       fail per macro, [0] the PTQ and [3:1] the STQ macros, set at the
                                                 fourth edge after the read's cycle and held until ``bist_clear``
====================================== ========= ==================================================================

The plan budgets 9,600 cells for the partition and 14,400 for the top's own logic, 33,600 over both
levels, against a target of about 32,000. SRAMs, clock gates, synchronizers, clock muxes and reset
synchronizers stand behind the wrappers ``sram_512x64``, ``clock_gate``, ``sync_2ff``, ``clock_mux``
and ``reset_sync``.

Synthesis gives 9,187 cells for the partition and 20,741 for the top's own logic, pads and SRAMs,
39,115 over both levels, at a FIFO depth of 6 (release 1.5's sign-off run, *Release 1.5* run record). Each FIFO
entry adds about 280 cells to each of the six FIFOs, so 6, the smallest depth that the requirements
allow, comes nearest the plan. The excess over the plan lies at the top, mostly in the register file
and its counters.

Data flow
---------

Ringlet 0 enters on the west span. ``line_rx`` packs its bytes into words, the receive FIFO carries
them into the core clock, and ``u_span_west`` checks, strips or passes each frame. A passing frame
crosses the central channel once, on the transit stream, to ``u_span_east``, where a class A frame
is cut through to the egress or queued in the PTQ, and a class B or C frame is queued in the STQ.
The east egress chooses among cut-through, PTQ, STQ, the ringlet's half of the add queue and its wrap
input at every frame boundary, and writes the transmit FIFO, which ``line_tx`` serializes onto the
east span. Ringlet 1 runs the same way from east to west.

Frames addressed to the node, and group-address frames, are copied by the receive unit into the drop
queue, which drains whole frames to the drop port. Client frames from the add port are looked up in
the steering table by ``client_add``, given a ring header and written whole into the chosen ringlet's
half of the add queue.

When a span fails, its egress sends its whole output stream, queued frames included, into the wrap
input of the other egress, which sends it back out on the other ringlet. Both crossings of the core
(transit and wrap) run between the inner edges of the two partitions.

Word bus and descriptor word
----------------------------

Every stream port and FIFO entry carries ``data[63:0]``, ``sof``, ``eof``, ``size[2:0]`` and ``err``
with ``valid`` and, where the port can stall, ``ready``. Byte 0 of a frame (first on the line) is in
``data[63:56]``. ``size`` gives the valid bytes of an end word, 0 meaning 8, and is ignored on other
words. ``err`` on an end word makes the frame leave with the error character in place of its
terminate. A FIFO entry is ``{err, size[2:0], eof, sof, data[63:0]}``, 70 bits.

An SRAM word holds only the 64 data bits, so every queue stores a frame as a descriptor word followed
by its data words. The descriptor goes to the frame's first address and is written after the end
word, and the reader is offered a frame only once its descriptor is written. The reader rebuilds
``sof``, ``eof``, ``size`` (length mod 8) and ``err`` from it.

=========== ===================================================
Bits        Descriptor field
=========== ===================================================
[63:16]     reserved, 0
[15:14]     class (from byte 1 of the frame)
[13]        wrap-eligible bit ``we``
[12]        ``err``
[11]        reserved, 0
[10:0]      byte length, 24 to 1,616
=========== ===================================================

A maximum frame of 1,616 bytes is 202 data words, 203 words with its descriptor. A minimum frame of
24 bytes is 3 data words, 4 with its descriptor.

Queue sizes
-----------

============ ======== ============================ ===================================================
Queue        Words    Maximum frames (203 words)   Notes
============ ======== ============================ ===================================================
PTQ          512      2 (406 words, 106 spare)     128 minimum frames, 129 once the reader has read
                                                   ahead the first frame's descriptor and three words
STQ          1,536    7 (1,421 words, 115 spare)   three macros, address / 512 selects the macro
add queue    2 x 256  1 per half (53 spare)        one open client frame at a time (see below)
drop queue   2 x 256  1 per half (53 spare)        err frames are never stored
============ ======== ============================ ===================================================

A transit frame that does not fit its queue is dropped whole, the write pointer is restored and the
queue's full counter counts it. The transit queues hold up to four descriptors that wait for a free
port cycle. A frame that ends with all four waiting is dropped whole, which needs more than four
back-to-back minimum frames at one word a cycle and does not occur at line rate.

Each queue has one SRAM port, shared by writes and reads with writes first. Readers prefetch two or
three words, so a queued frame leaves at one word a cycle. The drop queue reads about one word every
four cycles, three times the drop port's rate.

Because a half of the add queue holds only one maximum frame beyond its committed frames, the add
port admits one client frame at a time. ``add_ready`` rises again once the frame has been written
whole (or abandoned or missed) and both halves have 203 free words.

Timing structure
----------------

Class A cut-through is measured from the pop of word 0 at the receive FIFO's read port to its write
into the transmit FIFO. Word 0, popped at one core clock edge, is written into the transmit FIFO at
the sixth edge after it unwrapped and the seventh wrapped. The counts include the cycle of the pop,
so the latency is 7 cycles unwrapped and 8 wrapped, against the target of 8. In the table, cycle 0 is
the cycle that ends with the pop of word 0, and each row gives what the cycle holds.

===== =================================================== =========================================
Cycle Unwrapped                                           Wrapped at the east egress
===== =================================================== =========================================
0..2  the three header words are popped back to back      same
3     HEC check and strip or pass decision                same
4     transit output register, on the wire to the other   same
      partition
5     transit input register, cut-through decided         same
6     egress output register drives ``txf_*``, written    east register drives ``wrp_out_*``, the
      into the transmit FIFO at the edge that ends the    west egress choice takes ``wrp_in_*``
      cycle (7 cycles)
7                                                         west register drives ``txf_*``, written
                                                          at the edge that ends the cycle (8 cycles)
===== =================================================== =========================================

The receive unit pops a frame only once its three header words or its end are in the receive FIFO.
No stage may be added to this path. The wrapped column has no margin, and the west egress choice,
made in the cycle in which the east register drives the wrap stream, includes the wire across the
central channel.

A class A frame is cut through when, in the cycle its first word is in the transit input register,
no frame is open at the egress, its output register is free or being emptied, the PTQ is empty
(no stored frame, none being written, nothing prefetched) and no wrap grant of that egress is
outstanding. In off, the transmit FIFO must also have the room of a cut-through frame (count seen +
held word < ``CUT_LIMIT``, see below). In forward, the grant of the other egress must have been
seen, except for a frame with ``we`` = 0, which is discarded without one. In drop, the frame is
discarded. Otherwise the frame goes whole into the PTQ. A class A frame that is queued behind another
keeps its order, because a frame is cut through only past an empty PTQ. The PTQ's empty flag is
registered. It falls two cycles after the first word of a frame is written, which every frame covers
with its three words or more, and rises in the cycle after the last word is read, so a first word that
reaches the transit input register in that cycle is cut through.

FIFO depth and pacing
---------------------

The clock-crossing FIFOs are ``DEPTH`` entries deep, 6 to 16 by the requirements and 6 in this design.
The core writes a transmit FIFO at one word a cycle, while ``line_tx`` takes one word per eight byte
slots, 102.9 ns or about 12.1 core cycles. A queued frame would therefore fill the FIFO and leave a
following cut-through frame waiting for room, 30 to 42 cycles after a 200-word frame.

A cut-through frame and a wrap frame cannot wait. Their three header words go in back to back, and
their later words arrive once every eight byte slots, while a word already in the FIFO can take nine
on the line, because a frame of three words also sends its terminate, an idle and the next start.
With U words ahead of the frame, every word finds an entry when 8U + 3(U / 3 + 1) <= 8 x ``DEPTH`` -
26 (integer division), which allows for the write-side count lagging a read by about three cycles. A
class A frame is cut through in off, and an egress grants a wrap frame, only while

    count seen + held word (+ wrap words granted and not yet arrived) < CUT_LIMIT = (8 x DEPTH - 21) / 9

and the egress writes a word of a queued frame (PTQ, STQ, add or a paced wrap frame) only while

    count seen + held word < PACE_LIMIT = CUT_LIMIT - 1

so that every frame boundary leaves a following cut-through frame its room. The count seen is the
FIFO's write-side count, and the held word is a word in the egress output register that has not yet
been written. ``CUT_LIMIT`` is 3 at a depth of 6 and 11 at 16, and meets the condition above at every
depth from 6 to 16, with 3 byte slots to spare at 6. At a depth of 6, queued frames are paced at line
rate with two words in the FIFO when the line takes one (one just after), about 24 core cycles of
line time, so the line never waits for the core.

The held word is counted because the FIFO count does not show it yet. Without it, the word would
take one of the free entries, and a word of a following cut-through frame would wait in the output
register for the line to take a word.

Egress scheduler and wrap link
------------------------------

At its frame boundary (no frame open) an egress chooses, highest first:

1. A first word on its wrap input whose grant it gave two cycles earlier.
2. Cut-through of a class A first word in the transit input register.
3. PTQ.
4. STQ, while its occupancy exceeds ``STQ_THRESHOLD`` x 8 words.
5. Add queue (the egress's own ringlet half).
6. STQ.

The wrap link between the egresses is not a plain valid and ready handshake, because the wrap stream
can carry a cut-through frame, whose words cannot wait. ``wrp_in_ready`` is a grant that admits a
first word two cycles later. The receiving egress grants at its frame boundary when its FIFO has
the room of a cut-through frame (``CUT_LIMIT``, FIFO depth and pacing), and then starts no frame of its own while the grant is outstanding. It takes
every valid word of an open wrap frame. The sending egress registers ``wrp_out_ready`` once, holds a
first word in its output register until the grant rule admits it, presents the words of a queued
frame only under a grant given after the first word was taken (so the receiver paces them against its
own FIFO), and presents the words of a cut-through frame as they come. Wrap frames and the receiving
egress's own queued frames alternate under load.

Protection
----------

Each egress holds a wrap state, changed only at one of its own frame boundaries.

========= ====================================================================================
State     Behaviour
========= ====================================================================================
off       frames go to the egress's own transmit FIFO
forward   frames go to the other egress's wrap input, frames with ``we`` = 0 are discarded
          (``drop_ineligible``), and no wrap grant is given
drop      every frame is discarded at one word a cycle (``drop_isolated``), and the queues keep
          draining unless the egress is held (below)
========= ====================================================================================

Every frame bound into a span, cut-through, PTQ, STQ and adds, passes the same scheduler in every
state, so the order of frames within a ringlet is kept across a wrap.

The protection controller synchronizes the span status pins and computes a target for each egress X
(facing span X). The target is off while span X is up, drop while span X has failed and either the
other span has failed or the host's steer bit for X is set, and forward otherwise. The controller
moves an egress by setting its request and waiting until the egress's state equals it. It issues one
move at a time, and only while no request is outstanding, in this order:

1. An egress leaves forward.
2. An egress goes to off.
3. An egress goes to drop.
4. An egress enters forward, only while the other egress is off.

So an egress enters forward only while the other is off in state and request. When the second span
fails, the forwarding egress goes to drop first and the other follows only after its acknowledgement,
because two forwarding egresses would feed each other. Recovery runs the same steps backwards. A
request is never changed while it is outstanding, so a flap within one frame is finished and then
undone.

While a move for an egress waits (its target differs from its request), the controller holds the
egress (``prot_wrap_hold``). A held egress starts no frame of its own and gives no wrap grant at its
frame boundary for as long as the hold is 1, also in the cycle in which it takes a request. So after
a flap it cannot begin a frame in a state that the controller is already moving it out of. It still
finishes an open frame and takes a wrap frame
that it granted before. So an egress that must wait for the other's move has no frame begun after
the change to finish when its own request comes. A held egress drains none of its queues, also in
drop. Frames that arrive during the hold are queued and leave under the new state, and a queue that
fills during the hold drops frames as full, not as isolated.

The state follows the request only while no frame is open. A frame chosen for the wrap whose first
word still waits for its grant has not begun on the link, and a new state takes it over (to the
egress's own FIFO in off, discarded in drop). A wrap frame that still arrives at an egress in forward
or drop under an earlier grant is discarded as isolated.

Protocol models
~~~~~~~~~~~~~~~

The protocol is checked by three Murphi models in ``model/``, run by ``make model`` with rumur. On two
threads the egress and wrap link verifiers run for under three minutes each and the message model's
for seconds. Each model also runs with faults switched on and must report each.

The message model (``protection.m``) holds the span pins, the synchronized status, the host's steer
bits, the controller's requests and the egresses' acknowledgements as messages, and the two wrap
states. A request or acknowledgement that a state does not expect is an error. Both spans fail and
recover in every order, flap without bound and may be seen late, and the host may change a steer bit
at any time. The model checks that two egresses never forward, that a forwarding egress always feeds
an egress that is off, that at most one request is outstanding, that the controller settles within
four moves while its inputs hold, and that from every state the wrap states can reach their targets.
Each egress also starts and ends frames, and takes a request only between them, where it may start a
frame in the new state in the same cycle. The model checks that no egress starts a frame while its
own move waits for the other egress's move, or after taking a request that a flap has already undone.
It has 454,912 states.
Without the order rules it reports an egress that leaves off while the other forwards. In that case
both spans fail a few cycles apart, and the second egress is moved to drop while the first still
forwards into it. Without the hold it reports that both spans fail, the forwarding egress is asked to
drop, and the other egress starts a frame of its own before its request comes.

The egress model (``egress.m``) runs both egresses cycle by cycle under the rules of this section
alone, with their output registers, the transit input, PTQ, STQ, add queue, cut-through, the wrap
stream, the transmit FIFOs with their pacing and a line side that takes a word at least every third
cycle. Frames are tokens with a ringlet, a class stream, a sequence number and a length of one or two
words. Wrap states change under any sequence of requests that keeps the order rules. The model checks
that every frame is sent whole or lawfully dropped (ineligible in forward, isolated in drop), that no
frame is duplicated, that each class stream of a ringlet is taken by its scheduler in order, that no
cut-through word is lost, and that no five cycles pass without progress while work is pending. It
has 11.2 million states.

The wrap link model (``wrap_link.m``) runs the two egress selectors as built, register by register:
the scheduler, pacing with the held word, the PTQ empty flag as registered (two cycles after a write
and one after the last read), the grant two cycles ahead, parking, the take-over of a first word that
waits for its grant, and frames of three words. Besides the checks of the egress model, it checks
that the sending and receiving egress agree on every word of the wrap link and that a registered FIFO
count never reads below the FIFO's own. It has 5.6 million states.

What the models found and what was decided:

* A forwarding egress that cuts a class A frame through while the other egress is inside a frame
  loses the second word of the cut-through frame, since the transit stream cannot wait. Cut-through
  in forward therefore needs the grant of the wrap link. The wrap link model reports the same loss
  when the grant condition is removed, and a receiver that takes a first word one cycle after its
  grant instead of two disagrees with the sender on the word.
* An egress that changes its wrap state while its output register still holds the end word of a
  forwarded frame sends that word to its own FIFO, which truncates the frame on both spans. The
  state changes only while no frame is open, and a held first word that has not begun on the link
  is taken over by the new state.
* With the order rules removed, both egresses can reach forward, which the egress model reports.
* After a second span failure the egress that moves second could start a frame of its own at a
  frame boundary before its request came, while the first egress still finished a frame. Isolation
  then took the rest of one frame and a whole second one. This happened both when the forwarding
  egress discarded an ineligible cut-through frame and when the other egress carried the forwarded
  frame and started its own once both had ended. The same can happen in recovery, when one egress
  goes off and the other then enters forward. The controller's hold closes it, and the message model
  reports the case without the hold. An egress that ignored its hold in the cycle in which it took
  a request started a frame in a state that a flap had already undone, and every model reports that
  case.
* No other fault was found in the rules of this section or in the egress selectors as built.
* Pacing on the FIFO count without the held word also passed in both egress models, whose frames
  are no longer than the three header words. The design counts the held word, for margin.
* Order is defined per ringlet and class stream (class A transit, class B and C transit, client
  adds), because class A and class B or C frames use separate queues and may pass each other.

The models leave out frames longer than three words and the line rate itself (the line side takes a
word at least every third or fourth cycle), queue overflow and its drops, the STQ threshold (the STQ
is never over it), cut frames and transmit FIFO resets, ``err`` marks, header processing, resets
and BIST. The egress model does not cut through in forward, which the wrap link model covers.
The egress models limit wrap state changes to three (two in the wrap link model), so that each runs
within five minutes with the hold of a flap, and frames to two class A, one class B and one add frame
on ringlet 0 and one class A frame on ringlet 1 (no add frame in the wrap link model). Sequences of
three moves are left to the egress model and the bench's wrap run. The message model lets an egress reach a frame boundary at any time. The
egress and wrap link models leave out the edges between the end of the other egress's move and the
issue of the egress's own request, in which the controller still holds it.

Wrap budget
~~~~~~~~~~~

The wrap target is one maximum frame at line rate plus 8 core cycles from the span status change at
the pin.

====================================== ============================== ===========
Step                                   Time                           Core cycles
====================================== ============================== ===========
synchronizer                           2 to 3 edges                   3
controller request register            1 edge                         1
egress request register                1 edge                         1
frame in progress at the egress        1,600 x 12.86 ns = 20.58 us
wrap link, a forwarded frame's end     2 edges                        2
state register (acknowledgement)       1 edge                         1
second egress: controller state        1 edge                         1
second egress: controller request      1 edge                         1
second egress: egress request          1 edge                         1
second egress: state register          1 edge                         1
====================================== ============================== ===========

An egress is inside a frame for less than the frame's time on the line. A cut-through frame reaches
the egress only once its three header words (24 bytes) are in the receive FIFO, and a queued frame
ends at the egress with at least two words still in the transmit FIFO, so a maximum frame holds its
egress for at most 1,600 byte times. The first failure and every recovery step that moves one egress
take at most 20.58 us and 8 cycles (20.64 us). After a second failure, and in a recovery from
both spans failed, the two egresses move one after the other. The hold is registered with the first
request, so neither egress starts a frame after that cycle, and the frame that the second egress may
still be finishing ends within the same maximum frame as the first egress's. The second egress then
follows in the four cycles after the first acknowledgement. The worst case is 20.58 us and 12
cycles (20.68 us), within the target of 20.85 us. A second failure while the first move still waits
for its frame gives three moves in a row. Each egress is held from the change that concerns it, so
only one move waits for a frame. It is the first, or, where the first egress enters forward at once
and opens a frame before the second failure's hold reaches it, the move out of forward. Each other
move adds its four register cycles, 20.58 us and 16 cycles (20.71 us) at most. A status pulse
shorter than the synchronizer's sampling can be missed, so the span status inputs must be held as
levels.

Clocks, modes and resets
------------------------

=============================================== ===================== ================================
Clock (SDC name = port)                         Frequency             Use
=============================================== ===================== ================================
``core_clk``                                    117.5 MHz (8.51 ns)   core and BIST, 25 MHz (40 ns) in
                                                                      scan shift
``line_clk``                                    77.76 MHz (12.86 ns)  transmit ports and the drop port
``east_rx_clk``, ``west_rx_clk``, ``add_clk``   77.76 MHz             forwarded with their data
``spi_sck``                                     up to 20 MHz (50 ns)  SPI slave
``east_tx_clk``, ``west_tx_clk``, ``drop_clk``  77.76 MHz             generated on the output ports
                                                                      from ``line_clk``
=============================================== ===================== ================================

The six source clocks are mutually asynchronous. The receive and add clocks may differ from
``line_clk`` by up to 20 ppm, at any phase. Every crossing goes through ``cdc_fifo``, a
``sync_2ff``, a toggle handshake or a two-bit Gray count (the add admission's releases), and is bounded by the smaller of its two clocks' periods (8.51 ns
between the core and a 77.76 MHz domain), with hold not timed. The smaller period matters for Gray
pointers, since the core can step a pointer every 8.51 ns and bits of two successive steps must not
be sampled together as a pointer that was never written.

The clock-crossing FIFO's pointers run over 2 x ``DEPTH`` values placed symmetrically about 16, so
that every step, the wrap included, changes one bit of the Gray code for any depth from 6 to 16.

Modes (SDC and sign-off names) are ``func``, ``shift`` (``test_mode`` = 1, ``scan_en`` = 1,
``core_clk`` at 40 ns) and ``bist`` (functional clocks, BIST enable at 1). In ``test_mode`` a
``clock_mux`` at each domain's root selects ``core_clk``, reset synchronizers pass ``rst_n``
through, and clock gates are enabled by ``scan_en``.

``rst_n`` is asserted asynchronously and released through a ``reset_sync`` in each domain. The line
domain has two: one with the line soft reset for the FIFOs' read sides, and one with the chip reset
alone for the three transmitters, which it releases behind the core's. The
register file holds a soft reset for each of the east receive, west receive, add, line and core
datapath domains (``CONTROL``). No port accepts a transfer while the logic behind it is in reset.
Resetting either side of a clock-crossing FIFO closes both sides until both have left reset.

==================== ===========================================================================================
Domain reset alone   Effect
==================== ===========================================================================================
east or west receive ``line_rx`` ignores bytes until the next start after release. The receive FIFO closes, and the
                     receive unit closes an open frame with an end word marked ``err`` (counted cut). Queues,
                     egresses and the other span are not affected.
add                  ``add_ready`` is 0. The add FIFO closes, and ``client_add`` abandons a frame in progress
                     (``add_abandoned``). Complete frames in the add queue are kept and sent.
line                 The two transmit FIFOs and the drop FIFO close. Each transmitter ends the frame in progress
                     with the error character after the word it holds, then sends idle. An egress discards
                     the rest of a frame open towards its FIFO (``drop_cut``) and starts no frame towards it
                     while it is in reset, so class A transit goes to the PTQ and queued frames wait. The drop
                     queue skips the rest of the frame it was reading.
core datapath        Partitions, ``client_add`` lookup side, add and drop queues, the core sides of all six
                     FIFOs and the protection controller are reset, so every queue is emptied, wrap states
                     return to off and ``add_ready`` is 0. The register file, counters, steering table contents
                     and host access path and the BIST controller are kept.
chip (``rst_n``)     Everything, the register file included. ``spi_cs_n`` must be high at its release.
==================== ===========================================================================================

The ``spi_sck`` logic has no reset synchronizer, because its clock runs only during a transfer. Its
bit counter and shift register are held in reset while ``spi_cs_n`` is high or ``rst_n`` is low.

Floorplan
---------

The die is square, with seal ring and fill, and was sized at RTL freeze from 52% starting utilization
(synthesized and scan-swapped cells plus macros over the core less the keep-out) or from the pad ring,
whichever is larger. It never grows.

Core and die
~~~~~~~~~~~~

One SRAM is 784.48 x 191.34 um, 0.150 mm², so the eleven take 1.651 mm². The synthesized and
scan-swapped cells of both levels add about 1.034 mm², 2.685 mm² in all at a FIFO depth of 6. At 52%
that needs 5.163 mm² of core less the 250 um keep-out (0.063 mm²), a core of 2,285 x 2,283 um. Each die
edge adds 350 um to the core (70 um to the seal ring, 70 um bond pads, 180 um pad cells and 30 um for
the core ring), which gives a die of 2,986 um. The placement run at the chosen depth starts at 52.1%
(*Placement timing repair* run record).

The pad ring alone would need less. The south edge, the longest, has 25 pads of 80 um, which with
two 180 um corners take 2,360 um, and with the 140 um from each die edge to the pad row a die of
2,640 um. On the 2,986 um die the south pad row has 2,346 um between its corners, 346 um of it fill.
The die is therefore set by utilization.

Regions
~~~~~~~

================= ======================= ===============================================================
Region            Size                    Contents
================= ======================= ===============================================================
north strip       2,025 x 288 um          SPI, register file, protection, BIST controller, clock and
                                          reset roots, placed in a region west of the keep-out
partitions        950 x 1,080 um each     four SRAMs as two facing pairs against the outer edge, read
                                          registers in the pair channels, transit output and egress at
                                          the inner edge
central channel   251 um wide             transit and wrap crossings, BIST bus, core clock trunk,
                                          configuration, with a soft placement blockage that keeps logic
                                          out and lets repair and clock buffers in
west, east column 67 um wide              ``line_rx``, ``line_tx`` and the FIFOs of the span, placed
                                          from its pads without a region, since at about 0.128 mm² they
                                          fill more than the column
south strip       2,285 x 903 um          add and drop queues side by side, steering table above the add
                                          queue facing it across a 60 um channel, client FIFOs,
                                          ``client_add``
keep-out          250 x 250 um            north-east corner of the core, free of cells and of Metal1 to
                                          Metal5, for the process monitor
================= ======================= ===============================================================

The partition stacks four SRAMs (765 um) and two 90 um pair channels, 945 um, within its 1,080 um
height. The channels are 90 um because each carries about 700 SRAM pins on Metal2. SRAM pins are on one
long edge (Metal2), so each pair faces its pins into a shared channel where the read registers are
placed. The SRAMs block Metal1 to Metal4 over 784 um of the width, so every wire from the partition's
top edge to its bottom edge crosses the stack in the strip beside it, about 450 nets. The width of
950 um gives that strip 155 um. A 900 um outline left 105 um and about 6,000 tracks of global route
overflow (*Partition routing* run record). The cells take 52.5% of the area outside the SRAMs at the
start.

The central channel carries about 300 pins of each partition, the cells between them and the wires
between the north and south strips. A 120 um channel left about 17,000 tracks of global route overflow,
so the partitions stand 251 um apart, and the side columns, which their line units and FIFOs overflow
into the south strip in any case, are 67 um wide.

Pads
~~~~

There are 75 signal pads and 14 supply pads: 25 on the south edge, 24 on each of the east and west
edges and 16 on the north edge. Each edge carries one 1.2 V pair, and the east, west and south edges
one 3.3 V pair each. Outputs use the 16 mA pad, because at the slow corner the 4 mA pad takes about 8.6 ns
into 10 pF against the 5.1 ns budget, while the 16 mA pad takes about 4.3 ns. The pads of each edge are
ordered along the data flow, with the transmit or drop group, the supplies, and then the receive or add
group, so that each span's receive and transmit logic sits in the column beside its own pads. The
pad list by edge, in order, is given in *Polydeuces-RPR integration notes* (Pads).

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5, and Metal5 runs east to west as the only signal layer over a macro.
The grid uses Metal5, TopMetal1 and TopMetal2. The top has a core ring on TopMetal1 and TopMetal2,
Metal1 rails along the rows, and 5 um straps on TopMetal1 and TopMetal2 at a 75.6 um pitch. The VDD
and VSS rings are 8.5 um wide and 5 um apart, because the kit asks for 5 um of TopMetal2 space beside a
line over 5 um wide over a run of more than 50 um (TM2.bR).
Over every SRAM, 1.2 um Metal5 straps at a 12 um pitch cross the macro's Metal4 supply pins. Each
partition's supply pins are its TopMetal1 straps, which the top joins from TopMetal2.

Static IR drop is limited to 3% per rail (36 mV at 1.2 V). Because the drops of the two levels add,
the limit is shared as 1.0% (12 mV) inside a partition and 2.0% (24 mV) at the top.

Hold-cell budget
~~~~~~~~~~~~~~~~

The SRAM's input hold is about 0.85 ns on its address and 1.0 ns on its data at the slow corner,
while a register beside the pins has a clock-to-output of about 0.3 ns. Every one of the 11 x 73 =
803 functional inputs therefore needs one or two delay cells, 800 to 1,600 cells of 16.3 um²
(0.013 to 0.026 mm²), in the pair channels and the south strip. They are counted in the area. The
kit has no SRAM timing view at -40 C, so the fast corner times the macros on their 1.32 V, -55 C
view, and figures at their pins at that corner are estimates.

Test and BIST
-------------

The design has full scan with four chains, within 5% of each other in length. In ``test_mode`` the
chains enter on ``add_data[3:0]`` and leave on ``drop_data[3:0]``. Each partition declares two scan
segments, and each chain is one partition segment followed by one top segment: ``add_data[n]`` enters
the partition's scan input as the RTL connects it, and the top's flops follow the partition's scan
output, those of the core tree first, the last of them driving the test-mode path to ``drop_data[n]``.
Every partition pin therefore keeps its RTL connection after layout. A chain that changes
clock tree gets a lockup latch, and no chain ends on the first stage of a synchronizer.

In the layouts of releases 1.5 and 1.6 the four chains hold 2,903, 2,904, 2,903 and 2,904 flops, each a
partition segment of 1,163 followed by 1,740 or 1,741 top flops, with 11,614 scan flops and 8 lockup
latches in all, at placement and as traced in the final layouts (``make checks``).

``mbist`` runs March C- on all eleven macros in parallel through their BIST ports at core clock:
{up w0}, {up r0 w1}, {up r1 w0}, {down r0 w1}, {down r1 w0}, {down r0}, with one data bit fanned out
to all 64 inputs. That is 10 x 512 operations, and with the cycles that settle the BIST enable and
drain the compare pipeline a run takes 5,134 cycles (43.7 us). The bus is registered once inside
each partition and once in the south strip, the read data is compared after the SRAM's read
register, and a read issued in cycle c sets its fail bit at the fourth edge after c begins, which the
controller allows for before it reports done. The functional memory enables are held low for a cycle
before and after each change of the BIST enable, and the core datapath stays in reset until the run
has ended even if the host releases it earlier.

A start is accepted only while the core datapath soft reset is held, so no frame is in flight. Its last
write pass leaves every word 0, so the queues are empty and the steering table holds no station, and
the host writes its stations before it releases the soft reset. The BIST controller, the BIST bus registers and the compare and fail
registers are on the chip reset only, and the read registers have no reset.

Clock gating and power
----------------------

Every register group of 8 bits or more that loads in fewer than about half of its clock's cycles has a
load enable and is clocked through a clock gate, ``sg13g2_slgcp_1``, which synthesis infers from the
enable or which the RTL places as a ``clock_gate``. The gate's test enable is ``scan_en``, so every
gated flop is clocked during scan shift. An enable that would reach its gate too late in the cycle is
computed a cycle earlier and registered. Where this delays an event by a stage on its way to a
counter, a clearing write masks the event in every stage between the partition's port and the
counter, so the clear rule of *Polydeuces-RPR interface* (Counters) is kept.

============================================= ==================================== ===================================
Unit                                          Gated groups                         Enable
============================================= ==================================== ===================================
``rx_unit``                                   receive stage words, their FCS terms the stage's valid
``transit_unit``, ``rpr_span``                transit output word, transit input   the word's valid
                                              register
``primary_queue``, ``secondary_queue``        input and read registers, word and   the word's valid, the write or the
                                              frame counts                         commit
``sram_512x64`` (all eleven)                  read data register                   a read of either port in the cycle
                                                                                   before, functional or BIST
BIST bus stages                               every bit of a stage, in the         BIST enable or clear active at the
                                              partitions and at the top            stage's input or output
``mbist``                                     controller and result registers      from the accepted start until its
                                                                                   inputs and outputs are idle
``reg_file``                                  configuration, steering data, read   the host write of the register, the
                                              data, read groups                    host read
``reg_file``                                  ringlet and client counters          the counter's registered event or
                                                                                   its clear
``spi_slave``                                 host address and write data          a request from the ``spi_sck`` side
``add_queue``, ``drop_queue``, ``client_add`` entries, buffers, output and         the group's own load condition
                                              request words, header fields
``line_rx``, ``line_tx``                      words at line rate                   the word's valid
``cdc_fifo``                                  entries                              the entry's write
============================================= ==================================== ===================================

The SRAM read data register keeps no logic before its D pin. Its gate opens in the cycle after a read,
when the macro's data arrives, and the register holds its word between reads. The partition's pipeline
words load on the valid that the cut-through path already carries, and the gates add no stage, so class
A cut-through stays at 7 cycles unwrapped and 8 wrapped (Timing structure). The BIST registers load only
around a run. The enables are chosen so that each register also takes the edges at both ends of the
run, because the clear of the fail bits at the start and the fall of the BIST enable at the end must
reach every stage.

These registers are never gated:

* registers that copy configuration across a reset boundary, such as the partition's copy of the STQ
  threshold, which the core datapath reset returns to 0x20 while the register file keeps the host's
  value, so it reloads from the register file in every cycle,
* reset synchronizers and the span status synchronizers,
* the clock-crossing FIFOs' Gray pointers and their synchronizers,
* clock muxes.

Each gate is placed at the centre of the flops that it serves and drives their leaf buffers, and the
tree above is balanced to the gates' clock pins. A gate serves flops of one floorplan region only, so
neither an enable net nor a gated clock crosses the die between the north strip, the partitions and the
south strip. Each level has one spare gate with its enable on a tie cell, which a metal-only change can
join to an enable net.

Power is judged at the workload of the bench at the typical corner (1.20 V, 25 C), with the activity of
the workload run on the routed netlists, as in the *Power baseline of release 1.2* run record.

======================================== ================ =============
Figure at the workload, typical corner   Target           Release 1.2
======================================== ================ =============
partition ``power_mw``                   at most 7.0 mW   9.72 mW
top core power (total less pads)         at most 31.0 mW  51.75 mW
======================================== ================ =============

Release 1.3 takes 4.52 mW in the partition and 23.2 mW of core power at the top in sign-off's power
runs, as the *Clock gating and power of release 1.3* run record gives.

Sign-off names
--------------

The levels are ``polydeuces`` and ``rpr_span``, the modes ``func``, ``shift`` and ``bist``, and the
corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Timing is checked for setup at the slow
corner with OCV and for hold at slow and fast, with 3% setup and 50 ps hold uncertainty.

The testbench's workload run prints these figures:

============================ =============================================================================
Figure                       Meaning
============================ =============================================================================
``line_mbps_min``            lowest rate over the four line ports in Mb/s, counting the start, data,
                             terminate and one following idle slot of each frame, over the windows in which
                             both spans are up, and for the two ports of the span that stays up during a
                             wrap
``class_a_lost``             class A frames received whole and neither delivered to the drop port nor sent
                             whole on a line port, over the whole run
``wrap_ineligible_dropped``  wrap-ineligible frames dropped at a wrap
============================ =============================================================================

In the workload, each span carries class A as 4 frames in 10, with lengths drawn as for every class (half
of them 24 to 120 bytes, three in ten 121 to 800, two in ten 801 to 1,616), so class A is about 40% of
each span's bytes. One class A frame in 10 has ``we`` = 0 and is dropped at the wrap.

During a wrap the port of the span that stays up carries both ringlets, and at its egress wrap frames and
the egress's own queued frames alternate. A class A frame that cannot be cut through into the wrap waits
in its ringlet's PTQ, and in the worst case each wrap frame waits for one maximum frame of the other
ringlet. Class A is then lost through a wrap and unwrap only when a burst of it at line rate outlasts the
PTQ: a burst of up to three maximum class A frames back to back (62 us), or of about 130 minimum frames
(45 us), leaves whole. Class A beyond that is dropped whole as ``ptq_full``. In the workload the failed
span's receive port is idle during the wrap, so the wrap frames share the port only with client adds,
and no class A is lost. With the mix on both receive ports through a wrap, class A that outlasts the
bursts above is dropped whole as ``ptq_full``.
