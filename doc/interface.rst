Polydeuces-RPR interface
========================

Polydeuces-RPR connects to two line framers (east and west spans), each with a receive and a
transmit byte port, and to a host FPGA through a client add port, a client drop port, an SPI slave,
an interrupt and the span status pins. This document gives what is seen at every port and register,
and the outcome wherever two requests can meet on one address or resource.

Pins
----

============================================ ===== =========================================================
Pin                                          Dir   Function
============================================ ===== =========================================================
``east_rx_clk``, ``west_rx_clk``             in    77.76 MHz receive clock, forwarded with the data
``east_rx_data[7:0]``, ``east_rx_ctl``       in    receive characters (the same for ``west_``)
``east_tx_clk``, ``west_tx_clk``             out   ``line_clk`` forwarded with the transmit data
``east_tx_data[7:0]``, ``east_tx_ctl``       out   transmit characters (the same for ``west_``)
``add_clk``                                  in    77.76 MHz client add clock, forwarded with the data
``add_data[7:0]``, ``add_ctl``               in    client add characters, scan inputs 0 to 3 on
                                                   ``add_data[3:0]``
``add_ready``                                out   permission to start a client frame, timed against
                                                   ``add_clk``
``drop_clk``                                 out   ``line_clk`` forwarded with the drop data
``drop_data[7:0]``, ``drop_ctl``             out   client drop characters, scan outputs 0 to 3 on
                                                   ``drop_data[3:0]``
``core_clk``                                 in    117.5 MHz core clock, 25 MHz in scan shift
``line_clk``                                 in    77.76 MHz line reference
``rst_n``                                    in    chip reset, active low, asserted asynchronously
``spi_sck``, ``spi_cs_n``, ``spi_mosi``      in    SPI mode 0, up to 20 MHz
``spi_miso``                                 out   SPI read data, 0 outside a read
``span_fail_east``, ``span_fail_west``       in    1 = span failed, asynchronous level
``span_degrade_east``, ``span_degrade_west`` in    1 = span degraded, asynchronous level, status and
                                                   interrupt only
``irq_n``                                    out   interrupt, active low
``scan_en``, ``test_mode``                   in    scan controls, 0 in operation
============================================ ===== =========================================================

Receive data is valid 1.0 to 5.8 ns after its forwarded clock's rising edge at the pin. Outputs give
5.1 ns of setup at the pin into 10 pF against their forwarded clock (``add_ready`` against
``add_clk``). SPI uses 40% of its period outside the chip in each direction.

Power-up and reset
------------------

``rst_n`` clears the output registers of the transmit ports, the drop port and ``add_ready`` without
a clock, so these pins take their reset levels as soon as ``rst_n`` is low with the supplies up.
Before the first assertion of ``rst_n`` after power-up the registers hold arbitrary values, and the
pins can show any code, a data byte included. The board therefore holds ``rst_n`` low from power-up,
and the framers and the host must not take these pins as traffic until it has been asserted. The
forwarded clocks follow ``line_clk`` throughout.

======================================== ===================== ========================== ==========================
Pins                                     Power-up to ``rst_n`` While ``rst_n`` is low     After the release
======================================== ===================== ========================== ==========================
``east_tx_*``, ``west_tx_*`` data, ctl   undefined             idle (``ctl`` = 1, 0x07)   idle until the first frame
``drop_data``, ``drop_ctl``              undefined             idle                       idle until the first frame
``add_ready``                            undefined             0                          0 until the add domain and
                                                                                          the core datapath have
                                                                                          left reset
======================================== ===================== ========================== ==========================

In test mode ``drop_data[3:0]`` carry the scan outputs, in reset as well.

Line code
---------

Every byte port is ``*_data[7:0]`` with ``*_ctl``. A byte with ``ctl`` = 1 is a control character.

========= ======== ===============================================
Character Code     Meaning
========= ======== ===============================================
start     0xFB     first character of a frame
terminate 0xFD     end of a good frame
idle      0x07     between frames
error     0xFE     end of a bad (stomped or cut) frame
========= ======== ===============================================

A frame is a start, N bytes with ``ctl`` = 0 and a terminate or error, followed by at least one idle.
Transmitters send exactly one idle between back-to-back frames, so a frame of N bytes takes N + 3
byte slots. A transmitter in reset, or with nothing to send, sends idle.

A receiver ignores every byte until a start. A control character other than terminate inside a
frame (a start, idle, error or unknown code) closes the frame with its end marked bad, and a start
then opens a new frame. A frame marked bad leaves the node with the error character in place of its
terminate.

Ring frame
----------

A ring frame has 24 to 1,616 bytes between its start and terminate.

========== ===============================================================================
Byte       Field
========== ===============================================================================
0          TTL
1          base control: [7:6] class (0 A, 1 B, 2 C, 3 treated as C), [5] wrap-eligible
           (``we``), [4] ringlet id, [3:0] reserved, passed unchanged
2..7       destination MAC (DA), byte 2 most significant, bit 0 of byte 2 = group address
8..13      source MAC (SA)
14         TTL base (TTL at the source)
15         extended control, passed unchanged
16..17     HEC, CRC-16 over bytes 0 to 15, byte 16 high
18..N-5    payload, at least 2 bytes
N-4..N-1   FCS, CRC-32 over bytes 18 to N-5, most significant byte first
========== ===============================================================================

The HEC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial 0xFFFF, no reflection, no final XOR) and
the FCS is CRC-32/BZIP2 (polynomial 0x04C11DB7, initial 0xFFFFFFFF, no reflection, final XOR
0xFFFFFFFF), both fed most significant bit first.

Receive processing
------------------

Each frame arriving on a span is handled by the receive and transit units of its ringlet (ringlet 0
arrives on the west span and leaves on the east span, ringlet 1 the reverse).

====================================================== =============================================================
Condition on arrival                                   Outcome
====================================================== =============================================================
HEC bad                                                discarded whole, never passed or copied (``hec_errors``)
shorter than 24 bytes (3 words)                        discarded (``cut``)
SA = node MAC                                          stripped, never copied (``stripped``)
DA = node MAC                                          copied to the drop queue and stripped (``stripped``)
DA is a group address                                  copied to the drop queue, and passed unless stripped below
TTL <= 1 (after the rows above)                        not passed (``ttl_expired``); a group frame is still copied
otherwise                                              passed with TTL - 1 and a new HEC
FCS bad                                                counted once (``fcs_errors``), whether passed, copied or
                                                       stripped; passed with its end marked bad; a drop copy is
                                                       discarded by the drop queue
arrives ending in the error character                  passed with its end marked bad (``stomped``), not counted
                                                       as an FCS error; a drop copy is discarded
class A, its egress at a frame boundary, PTQ empty     cut through
class A otherwise                                      into the PTQ
class B or C                                           into the STQ
queue full                                             dropped whole (``ptq_full``, ``stq_full``)
====================================================== =============================================================

The rows apply from the top. Every frame counts ``rx_frames``, and every frame with a good header is
exactly one of stripped, expired or passed. The drop copy is the frame as received, with its TTL and HEC unchanged.

A frame that is cut in mid-flight is closed and counted ``cut``, and the rest is discarded up to the
next start, when its span's synchronized fail status rises, its receive domain is reset, or it passes
1,616 bytes. The close appends a word of eight zero bytes marked bad, so the frame leaves with at most
1,616 bytes and the error character. Frames that start while the span's fail status is 1 are received
as usual. A frame too short to hold its HEC (under 18 bytes) counts ``cut`` only. A frame whose header
stays incomplete for 48 core cycles is discarded as a runt. A frame that the byte receiver closed
(stray control character, full receive FIFO) reaches the receive unit with its end marked bad and is
counted ``stomped``. A start inside a frame closes it as any other control character does, and opens
the next frame.

Client add port
---------------

A client frame has 13 to 1,605 bytes between its start and terminate.

====== ===================================================================
Byte   Field
====== ===================================================================
0      client control: [7:6] class, [5] ``we``, [4:0] reserved, 0
1..6   destination MAC
7..    payload followed by its FCS, computed by the client over the payload
====== ===================================================================

The node builds a ring frame of N + 11 bytes: TTL = the hop count of the chosen ringlet, base control
{class, ``we``, ringlet, 0}, DA, SA = node MAC, TTL base = TTL, extended control 0, HEC, then client
bytes 7 onward. The frame is written whole into the chosen ringlet's half of the add queue and leaves
on that ringlet's egress.

add_ready
~~~~~~~~~

``add_ready`` is permission to start a frame. The host samples it at the ``add_clk`` edge at which
it drives a start character.

* If it was 1, the frame is taken whole. A started frame is never refused part way.
* If it was 0, the frame is ignored entirely and counted ``add_refused``. The host retries it later.

``add_ready`` is 1 only while both halves of the add queue can take one more maximum frame (203
words) beyond every frame already accepted and not yet written whole. Because a half has 256 words,
this admits one open frame at a time. ``add_ready`` falls at the third ``add_clk`` edge after the one
at which the host drives an accepted start, so the host still samples 1 at the next three edges. A
start that it drives at one of them is taken as well and ends the frame before it, which is abandoned.
``add_ready`` rises again 9 to 11 ``add_clk`` cycles after the terminate of a short frame, once that
frame has been written whole, missed or abandoned. The count within that range follows the phase of
``add_clk`` against ``core_clk`` at the two crossings. A short frame sent back to back after another
is therefore refused, and the host must wait for ``add_ready``.

``add_ready`` is 0 while the add domain or the core datapath is in reset. After either reset it rises
only once both halves have room for a maximum frame beyond the complete frames still in the add queue.
It falls one ``add_clk`` edge after a core datapath reset is asserted, so a start sampled at that edge
sees 1 but is lost to the reset.

Steering
~~~~~~~~

The steering table has 512 entries of 64 bits.

======== ============================================
Bits     Field
======== ============================================
[63]     valid
[62]     reserved
[61:55]  hop count on ringlet 0, 0 = ringlet unusable
[54:48]  hop count on ringlet 1, 0 = ringlet unusable
[47:0]   station MAC
======== ============================================

DA[47:40] is the first destination byte on the line. The lookup starts at the hash of DA

    h[8:0] = DA[8:0] ^ DA[17:9] ^ DA[26:18] ^ DA[35:27] ^ DA[44:36] ^ {6'b0, DA[47:45]}

and probes h, h + 1, ... (wrapping from 511 to 0), at most 16 entries. An entry with ``valid`` and a
MAC equal to DA is a hit. An entry with ``valid`` = 0, or the sixteenth entry without a hit, is a
miss. The host therefore places every station in one of the 16 entries from its hash onward, with no
invalid entry between the hash and the station. A station whose 16 entries are all taken by others
cannot be reached.

On a hit the frame takes the ringlet with the smaller non-zero hop count, ringlet 0 when they are
equal. A miss, or a hit with both hop counts 0, discards the frame whole and counts ``add_miss``.

The table's contents are undefined after power-up, and no reset changes them. BIST leaves every
entry 0 (``valid`` = 0), which is an empty table. Before it adds the first client frame, the host
either runs BIST or writes all 512 entries, every entry that holds no station with ``valid`` = 0,
and then writes its stations. Until then a lookup can read arbitrary entries and probe up to 16 of
them. With STEER_DATA_LO and STEER_DATA_HI left at 0, an empty entry takes a STEER_ADDR and a
STEER_CMD write, so clearing the table by writes takes 1,024 writes (about 2.5 ms at 20 MHz), against
43.7 us for BIST.

Abandoned frames
~~~~~~~~~~~~~~~~

A client frame is abandoned, counted ``add_abandoned``, and nothing of it leaves the add queue, in
these cases:

* It passes 1,605 bytes. The add path stops at the word that passes the limit, discards the rest of
  the frame up to the next start and takes that start as a new frame.
* It ends with the error character, or a stray control character or a new start arrives inside it.
* The add domain or the core datapath is reset while it is in progress.
* It has fewer than 13 bytes, or no bytes at all.

A missed frame counts ``add_miss`` only, however it ends. An abandoned or missed frame releases
``add_ready`` at its decision, before its tail has arrived. A frame missed at the first entry probed
releases it at most 22 ``add_clk`` cycles after its start character, and each further entry probed
adds one core cycle. The entries probed are those of the table as the host has written it
(Steering).

Drop port
---------

The drop port sends every frame copied to the node (DA = node MAC or group address) whole, in the
ring frame format with its TTL as received, in the line code above, against ``drop_clk``. Ringlet
halves are served in turn. A frame with a bad FCS is never sent. A frame that finds its half full is
dropped whole and counted ``dropq_full``, and a frame taken whole by the drop FIFO counts
``delivered``.

SPI
---

The SPI slave works in mode 0. The master changes ``spi_mosi`` on the falling edge of ``spi_sck``,
and the slave samples it on the rising edge. Rising edges are counted from 1 after ``spi_cs_n``
falls. ``spi_cs_n`` must be high at the release of ``rst_n`` and between transfers, must fall at
least half a period before the first rising edge, and must rise only after the last falling edge.

=========== ===================================================================================
Bits        Command word (16 bits, most significant first)
=========== ===================================================================================
[15]        1 = read, 0 = write
[14:8]      0
[7:0]       register address
=========== ===================================================================================

A write is the command followed by 32 data bits, most significant first, 48 clocks in all. It takes
effect in the core within 10 core cycles after the 48th rising edge.

A read is the command, 8 turnaround clocks and 32 data clocks, 56 clocks in all. Data bit 31 - k is
launched by the slave at rising edge 24 + k and sampled by the master at rising edge 25 + k, for k = 0
to 31. ``spi_miso`` is 0 whenever no read data is shifted. The register is read in the core between
edges 16 and 23. The read returns 0 if the core has not answered by edge 23, which cannot happen at
20 MHz or below. A transfer that ends before its request edge (16 for a read, 48 for a write) does
nothing, and reads have no side effects.

Registers
---------

Registers are 32 bits, and bits not listed read 0. RO is read-only, RW read and write, W write-only,
W1C write 1 to clear, WC any write clears. Unmapped addresses read 0, and writes to them and to
read-only registers are ignored.

==== ============== ==== ============ ========================================================================
Addr Name           Type Reset        Bits
==== ============== ==== ============ ========================================================================
00   ID             RO   0x52505250   [31:8] chip identifier 0x525052, [7:4] all-layer revision, [3:0] metal
                                      revision, 0x50 for releases 1.5 and 1.6 (when it steps: Polydeuces-RPR
                                      integration notes, Metal-only changes)
01   CONTROL        RW   0            soft resets, 1 holds the domain in reset: [0] east receive, [1] west
                                      receive, [2] add, [3] line, [4] core datapath
02   MAC_LO         RW   0            node MAC [31:0]
03   MAC_HI         RW   0            [15:0] node MAC [47:32]
04   STQ_THRESHOLD  RW   0x20         [7:0] STQ occupancy in 8-word units above which the STQ goes before
                                      adds
05   PROT_CTRL      RW   0            [0] steer east, [1] steer west (host topology updated for that
                                      span's failure)
06   PROT_STATUS    RO   0            [0] span fail east, [1] span fail west, [2] degrade east, [3] degrade
                                      west, [5:4] east egress wrap state, [7:6] west egress wrap state,
                                      [8] request pending
07   IRQ_STATUS     W1C  0            [0] east fail change, [1] west fail change, [2] east degrade change,
                                      [3] west degrade change, [4] wrap state change, [5] BIST done
08   IRQ_MASK       RW   0            same bits, 1 = enabled
09   BIST_CTRL      W                 [0] start
0A   BIST_STATUS    RO   0            [0] busy, [1] done, [2] refused (last start refused), [3] pass (done
                                      and no fail)
0B   BIST_RESULT    RO   0            [10:0] fail per macro: [0] west PTQ, [3:1] west STQ 0 to 2, [4] east
                                      PTQ, [7:5] east STQ 0 to 2, [8] add queue, [9] drop queue, [10]
                                      steering table
0C   STEER_ADDR     RW   0            [8:0] entry address
0D   STEER_DATA_LO  RW   0            entry [31:0]
0E   STEER_DATA_HI  RW   0            entry [63:32]
0F   STEER_CMD      W/RO              write [0] write entry, [1] read entry; read [0] busy
20+k ringlet 0      WC   0            counter k (table below)
30+k ringlet 1      WC   0            counter k
40   add_miss       WC   0            client frames missed or unreachable
41   add_abandoned  WC   0            client frames abandoned
42   add_refused    WC   0            starts refused because ``add_ready`` was 0
43   add_frames     WC   0            client frames written whole into the add queue
==== ============== ==== ============ ========================================================================

Wrap states in PROT_STATUS are 0 off, 1 forward and 2 drop. ``irq_n`` is the registered value of
NOT (any bit of IRQ_STATUS AND IRQ_MASK). The span status bits are the synchronized pins, and read 0 while the core datapath is held in reset. IRQ bits 0
to 4 are raised by the protection controller, which is on the core datapath reset, so no such event
is raised while CONTROL[4] is 1, and a fail or degrade pin already at 1 when the datapath leaves
reset sets its bit.

Counters
~~~~~~~~

Counters are 32 bits and wrap at 2^32. Events of ringlet r are counted at 0x20 + 16r + k. Receive
events come from the partition where the ringlet arrives (ringlet 0 from the west partition), egress
events from the partition where it leaves (ringlet 0 from the east egress).

== ================= ========================================================================
k  Name              Counts
== ================= ========================================================================
0  rx_frames         frames received
1  hec_errors        frames discarded for a bad HEC
2  fcs_errors        frames with a bad FCS found by this node
3  stomped           frames that arrived with their end marked bad
4  cut               frames closed in mid-flight by the receive unit, and runts
5  ttl_expired       frames stripped because their TTL expired
6  stripped          frames stripped for DA or SA = node MAC
7  tx_frames         frames written whole into the transmit FIFO of the span that the ringlet
                     leaves on, frames of the other ringlet wrapped into it included
8  ptq_full          frames dropped whole because the PTQ was full
9  stq_full          frames dropped whole because the STQ was full
10 drop_ineligible   frames with ``we`` = 0 dropped by an egress in forward
11 drop_isolated     frames dropped by an egress in drop
12 drop_cut          frames cut by a reset of the transmit FIFO
13 dropq_full        drop copies dropped whole because the drop queue half was full
14 delivered         frames taken whole by the drop FIFO
15 added             client frames written whole into the ringlet's half of the add queue
== ================= ========================================================================

Each event reaches the register file as a pulse of one core cycle and is registered once there before
it reaches its counter. An event whose pulse reaches the register file in core cycle n is therefore
counted at the end of cycle n + 1. A read takes the counter's value in the cycle of its request, and a
clearing write also removes an event from the register stage, so a clear discards every event up to and
including its own cycle. The client counters at 0x40 to 0x43 follow the same rule, both sources of
``add_abandoned`` included.

======================================== ==================================================
Request at the register file             Outcome for an event in cycle n
======================================== ==================================================
read in cycle n or n + 1                 the count without the event
read in cycle n + 2 or later             the count with the event
clear in cycle n - 1 or earlier          the event counts 1 after the clear
clear in cycle n or later                the clear discards the event
======================================== ==================================================

Steering table access
~~~~~~~~~~~~~~~~~~~~~

To write an entry the host writes STEER_ADDR, STEER_DATA_LO and STEER_DATA_HI, then STEER_CMD with
bit 0. To read one it writes STEER_ADDR, then STEER_CMD with bit 1, waits until STEER_CMD reads
busy = 0, and reads STEER_DATA_LO and STEER_DATA_HI. A write takes one core cycle and a read returns
three cycles after the command, both far within one SPI transfer. The access path works while the
core datapath is held in reset, so the table is loaded before traffic starts.

A STEER_CMD write is ignored while busy is 1 and while BIST runs. With both command bits set, the
entry is written.

Soft resets
-----------

Each CONTROL bit holds its domain in reset for as long as it is 1. The register file and counters are
reset by ``rst_n`` only, and the steering table keeps its contents through every reset.

============================ =====================================================================
Domain                       While held, and after release
============================ =====================================================================
east or west receive         the receiver ignores its bytes, and a frame in progress leaves as a cut
                             frame (``cut``); after release bytes are taken from the next start
                             character
add                          ``add_ready`` is 0 and a client frame in progress is abandoned;
                             complete frames in the add queue still leave
line                         a frame in progress on a transmit port or the drop port ends with the
                             error character after the word being sent, at most 8 more data bytes,
                             and its rest is discarded (``drop_cut`` on a transmit port); the ports
                             then send idle; queues keep their frames, and every frame sent after
                             release begins with a start character and a whole header
core datapath                every queue is emptied, wrap states return to off, ``add_ready`` is 0,
                             transmit and drop ports send idle; registers, counters, steering table
                             and BIST controller are kept
============================ =====================================================================

In every case the first access after release is served normally. A frame starting in the first
cycle after a receive domain leaves reset is taken. After an add domain reset a start is judged by
``add_ready`` as at any other time.

BIST
----

A write of 1 to BIST_CTRL[0] starts March C- on all eleven SRAMs, but only while CONTROL[4] is 1.
Otherwise BIST_STATUS.refused is set and nothing else changes, traffic included. A start while BIST
runs is ignored. During the run BIST_STATUS.busy is 1. At the end busy falls, done and IRQ_STATUS[5]
are set, BIST_RESULT holds one sticky fail bit per macro (cleared at the start), and pass = done and
no fail. A run takes 5,134 core cycles (43.7 us). While it runs the core datapath is held in reset even if
the host clears CONTROL[4].

BIST overwrites every queue and the steering table. Its last write pass leaves every word of every
SRAM 0, so after a run in which the steering table's macro passed (BIST_RESULT[10] = 0) the queues
are empty and the table holds no station. The host writes its stations before it writes
CONTROL[4] = 0. BIST results and the BIST controller are reset by ``rst_n`` only.

Meeting requests
----------------

=============================================== ==============================================================
Requests that meet                              Outcome
=============================================== ==============================================================
host write to a steering entry that a client    the host access takes the SRAM port and the lookup probes one
frame is looking up                             cycle later; the lookup sees the old or the new entry (order
                                                free)
counter read while it increments                the read returns the value before or after the increment,
                                                by the cycle of its request (Counters), and no increment is
                                                lost
counter clear at or after an event              the counter reads 0 afterwards, the event included (the clear
                                                wins)
IRQ_STATUS clear in the cycle of a new event    the bit stays set
add_abandoned from two sources in one cycle     both are counted
BIST start while traffic runs                   refused (BIST_STATUS.refused), traffic unaffected
BIST start while BIST runs                      ignored
STEER_CMD while busy or during BIST             ignored
span fail while a wrap request is pending       the pending move completes at its egress's frame boundary,
                                                then the controller moves the egresses to the new targets
both spans failing                              the forwarding egress goes to drop, then the other egress;
                                                frames bound into either span are dropped and counted
                                                ``drop_isolated``; recovery runs the same steps backwards
span recovering, then failing within one frame  the move in progress completes, then is undone; no frame is
                                                lost beyond the lawful drops, duplicated or truncated
add queue half full                             ``add_ready`` stays 0 until both halves have room; no frame is
                                                refused after its start was accepted
drop queue half full                            the drop copy is dropped whole (``dropq_full``); the frame
                                                still passes on the ring where it would have
PTQ or STQ full                                 the transit frame is dropped whole (``ptq_full``,
                                                ``stq_full``)
reset of one domain in mid-frame                as in Soft resets; no frame leaves truncated without the
                                                error character, and no headless fragment leaves
overlong client frame                           abandoned at 1,605 bytes, the add path takes the next start
overlong ring frame                             closed at 1,616 bytes with its end marked bad (``cut``)
steering collision                              resolved by the linear probe within 16 entries
steering miss                                   discarded whole (``add_miss``)
=============================================== ==============================================================

Wrap behaviour seen at the ports
--------------------------------

While span X has failed and the other span is up, every frame bound into span X (cut-through, queued
and added) leaves on the other span's transmit port, in its order within its ringlet, after the frame
in progress at that egress. Frames with ``we`` = 0 are dropped and counted ``drop_ineligible``.
Frames of the two ringlets then share the one transmit port, each whole. After the host sets the
steer bit of span X, the egress facing span X drops its frames (``drop_isolated``), and client frames
are steered by the updated table. When span X recovers, its egress returns to off at a frame boundary.
Every cutover falls between frames on both ports. Every wrap, isolation and recovery completes
within one maximum frame at line rate and 8 core cycles (20.85 us) after the pin changes, a single
move within 20.64 us and a second failure within 20.71 us.
