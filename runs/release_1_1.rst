Release 1.1: changes after release 1.0 and the clean sign-off
=============================================================

Release 1.0 (commit eca2104) failed the top's gate simulation on two checks of a new bench, missed
class A cut-through in one case (52 core cycles in the cycle after the PTQ drained), and allowed two
maximum frames for isolation after a second span failure. Two RTL changes, a bench restructure and
bench fixes closed them. Both levels were then laid out again and signed off from a clean checkout.

Gate simulation
---------------

The trace in ``gatesim_trace.rst`` found both causes in the bench and the documents, not in the
design. The line monitors judged the transmit pins at time 0, before ``rst_n`` had first been asserted,
where a register that resets to 1 reads 0xF8 in the netlist from the all-ones start. The steering table
started with all-ones contents, so a missed lookup walked 16 valid entries. The interface now states
the pins from power-up through reset, the monitors arm once reset has taken hold, and the bench clears
the table with BIST at boot, as the bring-up now does. The add run's written short frame then met other
clock phases and released ``add_ready`` after 9 cycles, so the interface gives 9 to 11.

Cut-through after the PTQ drains
--------------------------------

The PTQ's registered empty flag now also rises when its one buffered word is popped. The wrap link
model follows, and the cut-through bench aims a class A probe at every cycle from 3 before to 3 after
the last PTQ and STQ pop, in all four ringlet and wrap cases, and fails a cycle it did not reach.

Isolation after a second failure
--------------------------------

The second egress could start a frame of its own between the span change and its request, so two moves
in a row could take two maximum frames. The protection controller now holds an egress whose move waits
(``prot_wrap_hold``, a new partition input), and the held egress starts no frame and gives no wrap
grant. The protection model checks the rule, and its fault run without the hold reports the case. The
wrap run has the carrier, discarding and two recovery cases, and fails above one maximum frame and 8
core cycles. Without the hold the recovery cases took 38,508 ns. The review of both changes is in the
plan review (``doc/design_review.rst``), with its eight findings and how each was closed.

Bench build
-----------

The bench's sequences are methods of one class, which the simulator compiles once each. Its build went
from 14.5 minutes to 30 seconds with the same run logs, figures, coverage and mutant verdicts.

Before and after
----------------

Release 1.0 figures are from the release build at eca2104, release 1.1 figures from the clean-checkout
``make signoff`` at 4b7cb8b (the same at cb27ed3). Both layouts are built at 8 threads.

=============================== ============================ ============================
Figure                          Release 1.0                  Release 1.1
=============================== ============================ ============================
Partition verdict               SIGNOFF PASS                 SIGNOFF PASS (and --release)
Top verdict                     FAIL (gatesim)               SIGNOFF PASS (and --release)
Partition setup, hold           +0.130 ns, +0.126 ns         +0.257 ns, +0.123 ns
Top setup, hold                 +0.633 ns, +0.085 ns         +0.842 ns, +0.123 ns
Top IR drop                     0.67% (8.1 mV)               0.85% (10.2 mV)
Top power                       107.9 mW                     104.9 mW
Synthesized cells               24,538 + 2 x 8,628           24,631 + 2 x 8,558
Class A cut-through, worst      52 cycles (one case)         8 cycles
Wrap time                       20,059 ns                    20,055 ns
Isolation, worst case run       20,082 ns                    20,443 ns (carrier case)
Bench build                     about 15 min                 about 30 s
=============================== ============================ ============================

The isolation figure rose because the wrap run now measures the carrier case, in which the forwarding
egress's maximum frame is still on the other egress's port when the second span fails. Without the
hold, the two recovery cases take 38,508 ns.

The first clean run, at cb27ed3, exited non-zero on one project script. ``make cut-through-final`` saw no frame on the
pins, because the cut-through bench left the line monitors' new reset and watch inputs unconnected, so
the monitors never armed. Commit 4b7cb8b connects them, and the measurement then passes on the same
routed netlists (7 cycles unwrapped, 8 wrapped, every aimed cycle reached). The RTL measurement had
passed with an earlier bench, and the change that added the inputs was not run through it. The second
clean run, at 4b7cb8b, passed every step and exited 0, and its release runs passed at both levels.

The kit's extra DRC rules on the top's GDS (``make drc-extra``, its maximal deck on one process) gave no
verdict: a run on a GDS equal to release 1.1's in every shape was stopped unfinished after four and a
half hours, and one on release 1.0's GDS after five and a half. The deck writes nothing before its end, so where its
time goes is not known.

Surviving mutants
-----------------

Each survivor was applied by hand to a copy of the RTL and run through all ten bench runs and the
cut-through measurement. For every one, the run logs, frame times and FIGURE lines and the cut-through
log at the partition pins were identical to the unmutated RTL's. Counters added to a scratch copy showed
how often each mutant's logic differed and whether the difference reached a decision.

=========== =============================================================================================
Mutant      Why no pin and no figure changes
=========== =============================================================================================
rpr_span 11 ``wrap_open_next`` changes ``wrp_in_ready`` for one cycle after a wrap frame's first word.
            Later words are taken without the grant, so a queued wrap frame waits one cycle at the other
            egress, which the transmit FIFO's 12 cycles a word hide (282 activations).
rpr_span 27 The PTQ's empty flag reads 1 from a frame's first write until about 4 cycles after its end
            word. Only the next frame of the same transit stream could start in that window, and it
            reaches the transit register only with three words in the receive FIFO, 27 cycles or more
            after the end word in every run (0 class A starts while the flag differed, 139,055 cycles).
rpr_span 94 ``dropping`` matters only if a start word arrives while a frame is written, and the receive
            unit closes every frame with an end word (0 activations).
rpr_span 102 The class is stored in descriptor bits that the reader never uses (0 activations).
rpr_span 105 More than one descriptor slot is never pending, so push and write use the same slot
            (0 cycles with two pending).
rpr_span 107 A pop without a push writes a stale word into an entry that is invalid until a push
            overwrites it, and every use of the PTQ's data is gated by its valid (16,668 activations).
top 4       After a stray word, the receive unit spends a cycle in the first header state. It pops
            there only with another word waiting, which needs the same backlog as 27 (320 stray
            pops, none followed by a waiting word).
top 90      One extra word enters a wrap frame while the FIFO is at the pace limit, which the pacing's
            margin of three entries takes (94 activations, same counters and figures).
=========== =============================================================================================

For 27, 105 and 4 the argument rests on a bound measured over every bench run, not on a proof. No
directed case at the pins was found that holds off the receive FIFO behind an idle receive unit.
