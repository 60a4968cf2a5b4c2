Polydeuces-RPR design review
============================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported the faults they could
show, each with its failing case. A second review covered the client add path, BIST reset and the
steering table after the plan had been fixed. The table keeps every finding, the change made, and the
test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - OP-1
     - A class A frame that reaches its egress just after a 200-word queued frame finds the transmit
       FIFO full, because the core writes at one word a cycle and the line drains one word in about
       12 cycles. It waits 30 to 42 cycles against the 8-cycle budget.
     - serious
     - The egress writes a queued word only while the FIFO count, with the word held in its output
       register, is below ``DEPTH`` - 3, so three entries are free at every frame boundary.
     - ``+test=latency`` (after PTQ, STQ and add frames, both ringlets, wrapped and unwrapped, at
       most 8 cycles)
   * - OP-2
     - A queue stores 64-bit words, but a stream word also carries ``sof``, ``eof``, ``size`` and
       ``err``, so a queued frame loses its end and its error mark.
     - serious
     - Each stored frame starts with a descriptor word (length, ``err``, class, ``we``), written after
       the end word. A frame is offered only once complete. A maximum frame takes 203 words and fits
       a 256-word half.
     - ``+test=lengths`` (every length 24 to 1,616 through every queue), ``+test=errors`` (bad FCS
       through the STQ)
   * - OP-3
     - When the FCS straddles two words, the transit unit knows the CRC result only at the end word,
       and the FCS bytes in the word before have already left, so the frame cannot be stomped by
       inverting its FCS.
     - minor
     - A bad frame's end word is marked ``err``, and ``line_tx`` sends the error character in place
       of the terminate.
     - ``+test=errors`` (bad FCS at each end-word size, checked at the pins)
   * - LE-1
     - A span fails, a receive clock stops, a receive domain is reset or a frame runs past its maximum
       while it is being cut through. The egress waits for the rest of the frame, never reaches a
       frame boundary, and the wrap, taken only at a boundary, never completes.
     - serious
     - The receive unit closes an open frame with an end word marked ``err`` on span failure,
       receive FIFO reset or more than 1,616 bytes, ``line_rx`` does so on a control character other
       than terminate inside a frame, and the rest is discarded up to the next start.
     - ``+test=errors`` (each cause in mid-frame during cut-through), ``+test=wrap`` (wrap after each,
       within its target)
   * - LE-2
     - With wrap keyed on span status, the east span fails, then the west, and the east recovers
       within one frame. One egress forwards into the other before it has left its own wrap, and
       both wait on each other at frame boundaries.
     - serious
     - Each egress holds a wrap state (off, forward, drop) changed only at its own frame boundary by
       request and acknowledgement. An egress enters forward only while the other is off, and on a
       second failure the forwarding egress goes to drop before the other.
     - ``make model`` (message, egress and wrap link models, every order of failure and recovery,
       each fault variant reported), ``+test=flap``, ``+test=wrap``
   * - LE-3
     - BIST started while frames are queued overwrites the queues and the steering table, and the
       SRAM forbids a functional access in the cycle before and after a change of its BIST enable.
     - serious
     - A start is accepted only while the core datapath soft reset is held. Functional enables are
       low for a cycle around each change of the BIST enable. *Polydeuces-RPR interface* (BIST)
       says that the queues are emptied and the host rewrites the table.
     - ``+test=bist`` (start refused during traffic with traffic intact, then a run, table rewrite
       and traffic again)
   * - LE-4
     - A reset synchronizer in the ``spi_sck`` domain releases only with ``spi_sck`` edges, so the
       first transfer after ``rst_n`` is misread.
     - serious
     - The ``spi_sck`` logic has no reset synchronizer. Its bit counter and shift register are held
       in reset while ``spi_cs_n`` is high or ``rst_n`` is low, and ``spi_cs_n`` must be high at the
       release of ``rst_n``.
     - ``+test=resets`` (register read as the first transfer after ``rst_n``), four-state simulation
   * - LE-5
     - A line domain reset in mid-frame empties the transmit FIFO, and the egress then sends the rest
       of the frame as a fragment without a header.
     - minor
     - The egress discards the rest of a frame cut by a transmit FIFO reset (``drop_cut``), and
       ``line_tx`` starts only on a start word.
     - ``+test=resets`` (line reset in mid-traffic, every frame at the pins starts with a start and
       a valid header)
   * - LE-6
     - ``class_a_lost`` counted wrap-ineligible class A frames dropped at a wrap, so a correct design
       failed the workload goal.
     - minor
     - The figure counts class A frames received whole and neither delivered nor sent whole, and
       wrap-ineligible drops are printed apart as ``wrap_ineligible_dropped``.
     - ``+test=workload`` (sends wrap-ineligible class A frames, prints both figures)
   * - BU-1
     - Crossings were bounded by one destination period. A transmit write pointer steps 2 to 3 at
       0 ns and 3 to 4 at 8.51 ns, and bits of both steps can arrive within one 12.86 ns bound, so
       ``line_tx`` samples pointer 5 and reads an entry never written.
     - serious
     - Every crossing is bounded by the smaller of its two clocks' periods (8.51 ns between the core
       and a 77.76 MHz domain).
     - sign-off crossing and timing checks in every mode, ``+test=traffic`` at full rate
   * - BU-2
     - A 66-byte frame with a bad FCS ends with ``size`` = 2, so two FCS bytes leave the transit
       register about 8 cycles before the end word and only half the FCS could be inverted.
     - medium
     - As OP-3. The receive unit also counts a frame arriving with the error character as stomped,
       not as its own FCS error, so the next station does not count it twice.
     - ``+test=errors`` (end-word sizes 1 to 3 in cut-through, stomped count at the next station
       through a looped port)
   * - BU-3
     - The SRAM needs about 0.85 ns of hold on its address and 1.0 ns on its data at the slow corner,
       so a register beside its pins misses hold by about 0.7 ns on 11 x 73 inputs, and the kit has no
       SRAM view at -40 C.
     - serious
     - 800 to 1,600 hold delay cells are budgeted in the pair channels and the south strip and
       counted in the area. The fast corner uses the macro's 1.32 V, -55 C view, and its figures at
       the macro pins are marked as estimates.
     - sign-off hold at slow and fast in every mode, placed utilization check
   * - BU-4
     - Raising the FIFO depth to approach 32,000 cells was taken as logic added to reach a size.
     - none
     - No change. The requirements allow a depth of 6 to 16 after trial synthesis with no change to
       throughput, and a deeper FIFO serves the function, so the depth stays the sizing parameter.
     - first synthesis at depths 6, 8, 11 and 16, ``+test=workload`` at the chosen depth
   * - SR-1
     - The partitions' BIST bus register and compare and fail registers were on the datapath reset,
       which must be held during BIST, so the BIST logic was held in reset for the whole run.
     - serious
     - Each partition has a second reset, ``bist_rst_n``, from the chip reset only, for its BIST bus
       register and its compare and fail registers. The SRAM read registers have no reset.
     - ``+test=bist``
   * - SR-2
     - A client frame longer than 1,605 bytes filled its add queue half and never completed, so the
       add path stayed blocked.
     - serious
     - ``client_add`` abandons a frame that passes 1,605 bytes, that ``line_rx`` closes with its end
       marked bad, that meets an add FIFO reset, or that a new start interrupts. Nothing of it is
       committed, it is counted ``add_abandoned``, and the next start begins a new frame.
     - ``+test=add`` (1,606 and 1,700 bytes, followed by a good frame)
   * - SR-3
     - The plan did not say when ``add_ready`` is sampled or what it promises, so a host could not
       tell whether a frame started as ``add_ready`` fell would be taken, cut or lost.
     - medium
     - ``add_ready`` is permission to start a frame, sampled at the ``add_clk`` edge of the start
       character. A frame started while it was 1 is taken whole. It is 1 only while both halves can
       take a maximum frame beyond every accepted frame not yet written.
     - ``+test=add`` (starts at every phase of ``add_ready``, back-to-back starts, stalled readers)
   * - SR-4
     - Two stations whose destination MACs hash to the same entry overwrite each other, so one of
       them cannot be reached, and nothing defined a miss.
     - serious
     - Lookup starts at the hash and probes linearly up to 16 entries, wrapping at 511. A valid entry
       with the MAC is a hit, and an invalid entry or the sixteenth probe is a miss, which discards
       the frame whole and counts ``add_miss``.
     - ``+test=add`` (16-entry collision chain, chain across 511, 17th of a chain, absent and
       unreachable stations)

Status
------

Every bench run named in the table passes on the RTL, on the synthesized netlist and on the routed
netlist of the chip from three random starts (sign-off's bench and gate simulation in the release run,
``build/signoff/polydeuces``). The serious findings stand as follows, none of them listed as a miss.
The project's cut-through measurement, which came after these cases, finds one miss of its own, listed
in ``signoff/pending``: a class A frame that reaches the transit input register in the first cycle after
the PTQ has drained is queued.

======= ================================================================================================
Case    Result
======= ================================================================================================
OP-1    ``+test=latency`` passes: every probe within the bench's pin-to-pin allowance of 8 core cycles.
OP-2    ``+test=lengths`` and ``+test=errors`` pass.
LE-1    ``+test=errors`` and ``+test=wrap`` pass.
LE-2    ``make model`` finds no violation in any of the three models; ``+test=flap`` and ``+test=wrap``
        pass.
LE-3    ``+test=bist`` passes: the start is refused during traffic, March C- passes on all eleven SRAMs
        and reports a stuck bit in each macro in turn. The routed chip passes March C- on all eleven
        SRAMs in the project's own BIST simulation (``make bist-final``).
LE-4    ``+test=resets`` passes, and the four-state simulation of the RTL, the synthesized netlists and
        the routed netlists shows no control output unknown after reset (``make checks``).
BU-1    Sign-off's crossing check passes at the top, and slack passes in func, shift and bist at the
        slow, typical and fast corners on the routed chip, as does flat timing across both levels.
BU-3    Sign-off hold passes in every mode and corner at both levels: the partition +0.126 ns, the top
        +0.085 ns, flat +0.085 ns, with the SRAMs' 1.32 V, -55 C view at the fast corner.
======= ================================================================================================

Changes after the RTL freeze
----------------------------

The full sign-off of the first complete layout left one antenna miss at the top and three checks that
could not compare the top's partitions with the RTL. The changes below closed them. The one RTL change
restates ``line_rx`` without changing its function, and is proved equal to the frozen RTL.

=============================== ======================================================= =====================================
Change                          Reason                                                  Test or run
=============================== ======================================================= =====================================
Partition abstract gives each   sign-off counted a partition input's gates on every     the flow's antenna check finds sign-off's
input's gate area on every      layer, the top's router only from Metal4, so a Metal3    violation on the old layout; sign-off's
layer; diodes at the inputs     ratio of 204.8 passed the flow                           antenna check passes
only; antenna ECO stage after
routing
Top scan segments follow each   layout rewired the partitions' ``scan_in`` pins, which  sign-off ``equiv`` and ``rtl`` pass at the
partition's scan output         the top's equivalence and RTL checks compare            top; ``make check-targets``,
                                                                                        ``make checks``
``line_rx`` byte store with one the mutation flow wrote the variable part-select in a   ``make equiv-restated`` proves it equal to
write enable per byte lane      form that its simulator misread, so the top drew no     the frozen RTL and refuses a wrong lane;
                                mutants                                                 the top's mutants run
Reset trees by zone, repair     the chip reset and the datapath reset missed recovery   sign-off slack and electrical pass
buffers kept in the north       after the new placement; flop outputs over 300 fF       (``runs/polydeuces_closure.rst``)
strip, final setup and hold     and slews over the limit at sign-off
repair, load and slew ECO
=============================== ======================================================= =====================================

Review of the changes after the freeze
--------------------------------------

Two RTL changes followed the freeze. The PTQ's registered empty flag now rises with the last pop, so a
class A frame that reaches the transit input register in the first cycle after the PTQ has drained is
cut through. The protection controller holds an egress whose move waits behind a move of the other
egress (``prot_wrap_hold``), so that two moves in a row take one maximum frame rather than two. Both were checked against *Polydeuces-RPR specification* (Timing structure, Egress
scheduler and wrap link, Protection, Protocol models, Wrap budget) and *Polydeuces-RPR interface*,
against the three models, and by directed simulation of the RTL on the chip bench. No frame was
truncated, duplicated, interleaved or reordered at a state change or at the PTQ's last pop, and no
egress waited for a grant or an acknowledgement that could not come. The findings concern the budget's
derivation, the coverage of the hold and the partition's new port.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FC-1
     - The wrap budget counts one request register, but a request passes two: the controller's and
       the egress's own ``request`` register. The second egress therefore changes state 4 core cycles
       after the first acknowledgement, not 3 (34.0 ns apart wherever the second egress was idle).
       By the table's own terms the worst case is one maximum frame and 10 cycles, two over the
       target. The target is still met, because a frame holds its egress for less than 1,616 byte
       times. The three header words arrive back to back, and a queued frame's end word leaves the
       egress while the transmit FIFO still holds words. A queued maximum frame took 20,441 ns from its
       first word at the egress to the state change.
     - minor
     - Restate the budget with the egress's request register and 4 cycles for the second egress, and
       take the frame term as the time a maximum frame holds the egress. No RTL change.
     - ``+test=wrap`` (wrap 20,051.7 ns, isolation 20,077.5 ns), the FC-2 runs
   * - FC-2
     - The budget and the bench's second failure start from a settled wrap. When the west span fails
       while the east egress's move to forward still waits for the end of a maximum frame, three moves
       run in a row: the east egress enters forward at the end of its frame, leaves it, and the west
       egress then goes to drop.
     - minor
     - None needed, since the case is within the target with 351 ns to spare. Name it in the Wrap
       budget and add it to ``+test=wrap``, failing above one maximum frame and 8 cycles.
     - directed run on the RTL, in which the east egress opens a queued maximum frame as the east pin
       changes and the west pin follows 10, 30, 60, 120 or 1,000 ns later. Isolation took 20,499.1,
       20,479.1, 20,449.1, 20,389.1 and 19,509.1 ns.
   * - FC-3
     - No bench case shows the fault that the hold closes. ``+test=wrap`` fails the second failure only
       beyond two maximum frames and merely notes a time above one maximum frame and 8 cycles, and the
       frozen RTL already passed that case in 20,082.2 ns. The fault shows at the pins in a recovery:
       both spans failed, the west span recovers while the west egress discards a maximum class A
       frame, and a maximum class A frame of ringlet 0 reaches the east egress 1.5 us before the west
       egress ends its frame. Without the hold the east egress starts discarding that frame before its
       request comes, and enters forward 40,179.9 ns after the west pin. With the hold it enters forward
       after 20,309.1 ns, and the frame is forwarded whole. The second-failure variant in which the
       other egress starts a frame of its own after carrying the forwarded one did not show at the
       pins (20,483.6 ns with and without the hold). In that run the other egress started no frame of
       its own before its request came.
     - medium
     - Add the recovery case to ``+test=wrap`` with a failure above one maximum frame and 8 cycles,
       and fail the second failure at the same bound, as the wrap time already does.
     - directed runs on the frozen and the new RTL, as described
   * - FC-4
     - In the message model the hold is immediate and lacks the RTL's condition that the egress's
       request equals its state. With the hold in place the new check cannot fire, since the rule's
       guard already implies it, so the model shows that the rule closes the case (the run without the
       hold) and that the controller still settles and reaches its targets. In the RTL the hold
       arrives two edges after the change and also withholds wrap grants and blocks cut-through and
       queued starts. Neither the egress model nor the wrap link model has it, so its effect on
       parking, take-over and the grant pipeline rests on the reasoning below and on simulation.
     - minor
     - Give each egress of the wrap link model a hold input, which the environment may assert only
       while the egress's request equals its state and must release within a bounded number of
       cycles, and keep the model's progress and no-loss checks.
     - ``make model`` (all ten runs as expected), ``+test=wrap``, ``+test=flap``, the FC-2 and FC-5
       runs
   * - FC-5
     - A held egress in drop neither discards nor drains. Frames that reach it are stored and leave
       in its next state. The Protection table says that in drop every frame is discarded and the
       queues keep draining. In off, a held egress stops draining its PTQ for up to one maximum frame
       while transit frames still arrive at line rate, so a PTQ holding more than 309 words can drop a
       frame whole as full rather than as isolated. The frame is lost either way and only the counter
       differs.
     - minor
     - State in Protection that a held egress stores the frames that reach it and that draining in
       drop resumes after the move. No RTL change.
     - directed run on the RTL, a recovery from both spans failed while the west egress discards a
       maximum class A frame. The east egress was held for 2,382 cycles and entered forward 20,313 ns
       after the west pin, and all 12 class A frames sent in that time were forwarded whole and in
       order. The frozen RTL discarded all 12.
   * - FC-6
     - ``prot_wrap_hold`` is a new input of the partition. The partition's scan shift bench leaves it
       unconnected, so it floats there. The partition's layout, abstract and timing views and the
       top's layout predate the port, so the equivalence, RTL and timing checks of both levels no
       longer apply to the committed layouts.
     - minor
     - Tie the input low in the scan shift bench, as ``prot_wrap_req`` is, and lay out both levels
       again before sign-off. The port is registered in the controller and again in the egress, so it
       adds no combinational path across the boundary, and the partition's constraints cover it with
       its other core inputs.
     - proposed
   * - FC-7
     - After the change, the partition's synthesis path report puts the path from ``wrp_in_valid`` to
       the egress's ``txf_hold`` register first, at -0.957 ns against the constraints, where the frozen
       RTL had no egress path among its 20 worst (the twentieth at -0.749 ns). This is the wrapped
       cut-through path, which has no margin in Timing structure. The hold gates the cut-through and
       queued starts beside the wrap take, and synthesis restructured that logic. The layout estimate
       of both runs has no egress path among its 12 worst, and both miss the clock by 0.06 to 0.09 ns
       at ``rxf_ready``.
     - medium
     - Check the routed slack of the partition after the new layout. If the path fails, register the
       hold term itself (from the next values of the hold, the request and the state), which takes the
       compare off the start logic.
     - partition synthesis of both RTL versions; routed slack not run
   * - FC-8
     - ``make cut-through-rtl`` passes while it reports a case as not reached (ringlet 0 unwrapped,
       one cycle after an STQ frame's end word). The PTQ cases that the fix concerns were all reached.
     - minor
     - Fail the judge on a cycle of the end sweeps that was not reached, or give the sweep more tries.
     - proposed

Examined and found correct:

* The empty flag rises only when the popped word is the last one in the PTQ: every word has been read
  (free count at 512), the reader is idle with no read in flight, one word is buffered and no write
  is in the input register. A frame written in the cycle of the last pop makes the flag fall two
  cycles after its first word, which its third word covers as before. In the cycle after the last
  pop the egress has no frame open and the PTQ frame's end word is in the output register, so a cut
  frame follows it without interleaving. ``make cut-through-rtl`` now cuts through a class A frame
  whose first word arrives 0 or 1 cycles after the PTQ frame's end word in 7 cycles (52 before), and
  the wrap link model with the new flag finds no error in 12,702,574 states.
* The hold reaches each egress in the same cycle as the first request reaches the other, since both
  pass two registers, so neither egress opens a frame after that cycle. An egress whose request
  differs from its state is never held, so the egress with the outstanding move always finishes it,
  and a one-cycle hold pulse at an ordinary move has no effect.
* A held egress still takes a wrap frame it granted and every word of an open wrap frame, whose
  grants come from the open-frame rule. A first word parked at the other egress waits for a grant that
  the held egress withholds only while that egress is leaving forward, and its new state then takes the
  word over, so no egress waits for a grant that cannot come.
* A hold lasts only while a target differs from its request, and every such target is reached by one
  of the controller's rules once the other move ends. A flap or a steer write that restores the target
  ends the hold. An egress is held only when its own span, the other span or its steer bit demands a
  move, so an egress in off whose target is off is never held.
* The hold registers are on the core datapath reset with the controller and the egresses. A release
  with a span failed gives at most a one-cycle hold pulse, which the request masks. BIST starts only
  under the datapath soft reset, which clears the hold.
* The empty flag's new term is the PTQ pop, which already drove the prefetch buffer, and neither the
  flag nor the hold appears among the worst paths of either synthesis report.

================================================= ===================================================================
Run on the RTL after both changes                 Result
================================================= ===================================================================
``make model``                                    all ten runs as expected, 8 min 42 s on 3 threads
``+test=wrap``, ``+test=flap``, ``+test=latency`` pass (isolation 20,077.5 ns)
``make cut-through-rtl``                          pass, 7 cycles unwrapped and 8 wrapped, one case not reached (FC-8)
``make fourstate-rtl``                            pass
directed second failure during a wrap (FC-2)      pass, worst isolation 20,499.1 ns
directed recovery with a held egress (FC-5)       pass, 12 of 12 frames forwarded in order
directed recovery behind a late frame (FC-3)      pass, 20,309.1 ns (frozen RTL 40,179.9 ns)
partition synthesis, new and frozen RTL           estimates miss by 0.09 and 0.06 ns (FC-7)
================================================= ===================================================================

Not run: gate-level simulation, layout, routed timing and sign-off of either level, and BIST and scan
with the new registers beyond the four-state check.

The findings were then acted on as follows.

====== ==========================================================================================
Case   Outcome
====== ==========================================================================================
FC-1   Wrap budget restated with both request registers, the wrap link's two cycles and the time a
       maximum frame holds its egress (1,592 byte times): 20.57 us after a second failure.
FC-2   Closed. ``+test=wrap`` holds the three-move case. The east pin is aimed by halving at the
       opening of a queued maximum add frame at the east egress, and the west pin follows 10, 30, 60,
       120 or 1,000 ns later. Isolation took 20,541.5, 20,510.3, 20,484.3, 20,427.8 and 19,550.5 ns, at
       most 20,551.5 ns from the east pin. With the east pin two cycles earlier the east egress enters
       forward at once, forwards the frame that opens before the hold reaches it, and leaves forward at
       its end (at most 20,540.9 ns from the west pin). Each case fails above one maximum frame and 8
       cycles, and all of them failed with the bound lowered by 350 ns (bench under sign-off, release
       1.2).
FC-3   ``+test=wrap`` fails a second failure or a recovery above one maximum frame and 8 cycles, and
       holds the carrier, discarding and two recovery cases. The two recovery cases fail on the frozen
       RTL (38,508 ns) and pass on the new one.
FC-4   Closed. Each egress of the egress and wrap link models has a hold input, which may be
       asserted at any edge while the other egress's move is outstanding and is masked while the
       egress's own request register differs from its state. A held egress starts no cut-through or
       queued frame and, in the wrap link model, gives no grant at its frame boundary. Both models
       fail a frame that a held egress takes from its scheduler, and the wrap link model fails such a
       grant. The edges after the move in which the controller still holds the egress, until its own
       request arrives, are left out, because with them the egress model grew about threefold. The
       message model registers the hold twice and with the first request, and fails an egress whose
       move waits behind the other's and is not held once the change has passed both registers.
       ``make model`` ends all fourteen runs as expected in 9 min 48 s on 3 threads. The egress model
       finds no error in 15,441,372 states, the wrap link model in 20,614,074 and the message model in
       454,912. Ignoring the hold, granting while held and registering the hold after the first
       request are each reported, and the run without the hold still reports a frame begun after the
       change was seen.
FC-5   Stated in Protection and in the integration notes' known behaviour. ``+test=flap`` lets a frame
       in flight leave on either port while the pins flap, since a frame held through the moves leaves
       under the new state.
FC-6   Tied low in the scan shift bench. Both levels were laid out again.
FC-7   The routed partition meets setup with +0.257 ns at the slow corner, so the hold term was left
       unregistered.
FC-8   The end sweeps aim by the receive clock's phase and reach every cycle, and the judge fails on a
       cycle that was not reached.
====== ==========================================================================================

Hand-off review of release 1.1
------------------------------

Release 1.1 was read as a receiving team would read it before its masks are made: the layouts, the flow
and the run records. The findings below were acted on in release 1.2. The RTL stayed frozen apart from
the revision cells of HR-1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - HR-1
     - Neither level has spare cells, and the ID register's revision byte (0x01) is a constant that
       synthesis folds into the read logic. After tape-out no logic fix and no revision change could be
       made in metal alone.
     - serious
     - The revision byte comes from a tie-high and a tie-low cell for each bit, the bit's net joined to
       the cell of its value (``revision_cells``), split into an all-layer revision [7:4] and a metal
       revision [3:0]; release 1.2 reads 0x20. Spare groups (two inverters, a buffer, NAND2, NOR2,
       AND-OR, MUX2 and a resettable flop on tie cells) are placed at both levels so that every
       standard cell has one within 200 um. A metal-only ECO stage maps a change onto them.
     - ``make revision-cells``, ``make spare-map-<level>`` and their negative tests; the ECO trial
       (``runs/eco_trial.rst``)
   * - HR-2
     - The kit's extra DRC rules have never given a verdict on the top's GDS. Sign-off leaves them out
       above 10,000 cells and ``make drc-extra`` ran them on one process for hours without an end.
     - serious
     - The deck is split into parts that each keep only the layers their rules need, and the parts
       run side by side. The listing shows every rule of the deck in exactly one part. On release
       1.2's top GDS the rules ended in 65 minutes with 150 markers in two recommended pad rules at the
       kit's bond pads, Pad.kR inside the bond pad cell and Pad.d1R where the bond pads abut their I/O
       cells. The top's rows take the wide fillers first, which cut the slowest part from 9,724 s to
       1,039 s. A move of the bond pads for Pad.d1R was tried and taken back; both rules stay open.
     - ``make drc-extra`` and its negative test (``runs/release_1_2.rst``)
   * - HR-3
     - Sign-off's equivalence passes, but at the top 16 of 22,492 compare points
       (``u_client_add.hec``) and at the partition 37 of 8,399 (``u_rx.fcs_crc``) rest on 20,000
       random cycles, and the README does not say which proof covers them.
     - minor
     - Stated in the README with the project's own proofs that cover them.
     - ``make equiv-rpr_span``, ``make equiv-polydeuces``
   * - HR-4
     - Review findings FC-2 and FC-4 are still open.
     - minor
     - The three-move case is a case of ``+test=wrap``; the egress and wrap link models get the hold.
     - the FC-2 and FC-4 rows above

Review of clock gating, release 1.3
-----------------------------------

Release 1.3 gates the clocks of the registers that load rarely, to meet the power targets of
*Polydeuces-RPR specification* (Clock gating and power). The plan for it was reviewed before the RTL
changed. Each finding below is a case in which a gate, placed as the plan first had it, changes what
the chip does or how it is laid out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CG-1
     - BIST registers gated on the run miss its edges. With the controller gated on busy, the clear of
       the fail bits never leaves, so a run after a failing run reports the old fail bits. A partition's
       bus stage gated on its incoming BIST enable never loads the enable's fall, so its macros stay in
       BIST mode and the queues lose every frame.
     - serious
     - The controller loads from the accepted start until its inputs and outputs are idle, and a bus
       stage loads while the BIST enable or clear is active at its input or its output.
     - bench ``+test=bist +bist_faults`` on the RTL and every netlist
   * - CG-2
     - The partition's copy of the STQ threshold returns to 0x20 on the core datapath reset, while the
       register file keeps the host's 0x40. Gated on the host's write, the copy is not loaded again, so
       the partition works with the wrong threshold.
     - medium
     - Registers that copy configuration across a reset boundary are not gated, and the copy reloads in
       every cycle.
     - ``make config-copy-rtl`` (threshold 0x40, a datapath reset, a BIST run and a write in reset,
       both partitions' copies against the register file) and ``make config-copy-selftest``
   * - CG-3
     - An event delayed by a stage escapes a clear. An event at a partition's event port in the cycle
       before a clearing write is counted after the clear if the added stage is not masked, so the
       counter reads 1 where *Polydeuces-RPR interface* gives 0.
     - minor
     - The clearing write masks the event in every stage between the port and the counter.
     - ``make counter-clear-rtl`` (a clear in the cycle of the event, one and two cycles after it, on
       a counter of each partition) and ``make counter-clear-selftest``
   * - CG-4
     - A gate shared by registers far apart, such as one BIST enable for the controller in the north
       strip and a bus stage in the south strip, puts a long gated clock and a long enable net across
       the die.
     - minor
     - A gate is shared only within one floorplan region.
     - the clock tree report and sign-off's clocks check
   * - CG-5
     - The plan said that the interface stays as it is, but the ID register's reset value and the
       counters' timing against their events change.
     - minor
     - Those two are the only changes to the interface. Its ID row gives 0x52505230, and Counters gives
       the cycles of a read and of a clear against an event.
     - the interface's ID and counter rows, read against the benches' chip ID and
       ``make counter-clear-rtl``, which checks the read two cycles after an event and the clear rule

The new cases were run on the release 1.2 RTL, which already behaves as the fixes require, on the
release 1.3 RTL, and on copies of the 1.3 RTL that each carry one fault:

=============================== ====================================== =======================================
Run                             Input                                  Result
=============================== ====================================== =======================================
``make config-copy-rtl``        release 1.2 and 1.3 RTL                pass
``make config-copy-selftest``   copy loaded only after a change of the fails: both copies read 0x20 after the
                                register file's value                  datapath reset, the BIST run and the
                                                                       write in reset
``make counter-clear-rtl``      release 1.2 and 1.3 RTL                pass
``make counter-clear-selftest`` event stage without the clear's mask   fails: 1 after a clear in the cycle of
                                                                       the event
``make counter-clear-selftest`` an unmasked stage after the masked one fails: 1 after a clear in the cycle
                                                                       after the event, and a read two cycles
                                                                       after the event misses it
``make counter-clear-selftest`` counters fed from the ports without a  fails: a read one cycle after the event
                                stage                                  returns it
bench ``+test=bist``            partition BIST stage loading on its    fails: the stages stay in BIST mode,
``+bist_faults``, workload      incoming enable and clear only         62 class A frames lost
=============================== ====================================== =======================================

On release 1.3 at 95eda52 the bench's BIST run with faults passed on the RTL and, from four starts
each, on the synthesized and the routed netlists (sign-off's ``bench`` and ``gatesim``), and the clocks
check passed at both levels. The table of gates of the power run (``runs/power_1_3/clock_gates.csv``)
gives the units behind each of the 683 gates: no gate at the top serves two units, and in the partition
one gate serves two registers of the receive unit and three of the transit unit, whose enables are one
net after synthesis. The project's own BIST bench (``checks/bist_tb.sv``) reads only the BIST results,
and passes on the faulty stage of the last row.
