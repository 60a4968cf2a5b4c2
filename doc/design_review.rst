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
