Release 1.5: a client start at the rise of add_ready is refused
===============================================================

Release 1.5 repairs the last of the five faults reported against release 1.3: a client start driven at
the ``add_clk`` edge at which ``add_ready`` rises was taken, although the host had sampled 0 there and
sends the frame again, so that it could leave twice. The main bench's client source now decides each
start on the value that the interface's host samples, and the project's ``add-start`` case holds the
rising edge as an ordinary check with a negative test. The top was laid out again, so the all-layer
revision steps to 5 (ID 0x52505250). The partition's RTL did not change, and its layout is the same
file as release 1.4's.

Repair
------

=========================== ======================================== ======================================
Fault                       Cause                                    Repair
=========================== ======================================== ======================================
a start driven at the edge  ``add_admission`` took a start when      ``start_enable`` is ``ready_before``
where ``add_ready`` rises   either ``ready_before`` (the value the   alone: a start is taken exactly when
was taken, though the host  host sampled) or ``add_ready`` (the      the host read ``add_ready`` as 1
had sampled 0               value launched at the host's own edge,
                            which the host has not seen) was 1
=========================== ======================================== ======================================

The other rules of ``add_ready`` are those of release 1.4: it falls at the third edge after the host's
start edge, a start at its fall is taken (the host sampled 1 there), and after a reset it rises only
once both halves of the add queue have room.

Case
----

``make add-start-rtl`` at FIFO depths of 6 and 16, and its negative test in ``make add-start-selftest``,
a copy of the RTL with release 1.4's ``start_enable = add_ready | ready_before``:

==================================== ======================================================================
Design                               ``add-start`` verdict
==================================== ======================================================================
release 1.4's admission (copy)       ADDSTART FAIL: 'rising edge, 9 idles: add_refused grew by 0, wanted 1'
repaired RTL, depth 6 and 16         ADDSTART PASS: at 9 idles the second start meets the edge at which
                                     ``add_ready`` rises, sampled 0, and is refused (``add_refused`` +1, the
                                     frame kept off ``east_tx``); at 10 to 13 idles it is sampled 1 and
                                     taken; both starts at the fall of ``add_ready`` are taken
==================================== ======================================================================

``add_ready`` rose at edge 9 or 10 after the terminate edge of the first 13-byte frame, so a start at
9 idles meets the rise. The earlier listed-miss rule in ``tools/checks.mk`` is gone with the row
``add-start:rise``.

The main bench, with its client source deciding on the value seen at the falling edge before its start
edge, passed 18 of 18 runs at the top on the repaired RTL (``signoff run --only lock,design,bench``
beside the locked files): wrap 20,584 ns, isolation 20,642 ns, 622.08 Mb/s on every port, no class A
lost, the figures of release 1.4.

New layout rather than a metal-only change
------------------------------------------

The change removes one OR gate, so a metal-only change could have joined ``u_rx_add``'s start enable to
``ready_before``'s net and stepped the metal revision. The project rebuilds every result from its
committed files, and a metal-only release would have needed release 1.4's routed layout, built from the
old RTL, as the base of its ECO stage. The top was laid out again from the repaired RTL instead, and
the all-layer revision stepped. The ECO stage and the trial files of ``eco_trial.rst`` stay in the tree
unchanged; they apply at 95eda52 only, and neither build nor CI runs them.

Layout
------

Synthesis of the partition gave the same netlist, and its routed layout, DEF and timing views are
byte for byte those of release 1.4. The top's synthesis gave 20,741 cells (20,691 in release 1.4), and
its layout came out different from release 1.4's throughout:

================================= ============== ==============
Top                               release 1.4    release 1.5
================================= ============== ==============
overflow at global route          489            315
core_clk tree levels, buffers     16, 1,618      27, 1,997
largest core_clk latency (CTS)    3.38 ns        4.65 ns
largest add_clk latency (CTS)     2.20 ns        3.12 ns
hold buffers                      2,645          4,790
routed cells (report)             32,524         35,148
setup slack at global route       +0.764 ns      +0.252 ns
================================= ============== ==============

The tree builder built a deeper ``core_clk`` tree from the new placement (its own report, ``Max level
of the clock tree``). The hold repair then put most of its new buffers on the clock-crossing FIFOs
(``u_fifo_tx_east`` 575 against 108, ``u_fifo_drop`` 416 against 190, ``u_fifo_add`` 388 against 135).
The top's worst setup path is still the ``add_ready`` output against ``add_clk``, now +0.337 ns
(+0.773): the tree put two buffers between the ``add_clk`` pad and its clock mux where release 1.4 had
one, and the ``add_ready`` register's own branch has five buffers in place of four, so its clock
arrives 0.63 ns later. The next are the scan input paths from ``add_data`` into the partitions (+0.456
ns) and the core reset's recovery at ``u_client_add`` (+0.779 ns). Both levels meet every target, so
the layout was taken as it came.

Sign-off
--------

``make signoff`` from a clean checkout at 6fe019f, build folder empty, at 8 threads:

Both levels gave SIGNOFF PASS, the partition with 28 checks (the kit's extra DRC rules and its power
goal included) and the top with 29 (its power goals included). Flat timing passed in every mode and
corner, and every project script with its negative test passed, the cases included. The run exited 0
in 56 minutes. The verdict lines are in ``signoff_excerpts.rst``::

    SIGNOFF PASS rpr_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS polydeuces: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    FLAT func slow_1p08V_125C setup 0.183 ns hold 0.329 ns
    FLAT shift fast_1p32V_m40C setup 17.121 ns hold 0.059 ns
    worst unwrapped: 7 core cycles, limit 8
    worst wrapped: 8 core cycles, limit 8

Figures that moved
------------------

============================== ============= ============= ================ ================
Figure                         rpr_span 1.4  rpr_span 1.5  top 1.4          top 1.5
============================== ============= ============= ================ ================
setup slack, slow (ns)         +0.115        +0.115        +0.773           +0.337
hold slack (ns)                +0.122        +0.122        +0.095           +0.059
flat timing setup, hold (ns)                               +0.183, +0.094   +0.183, +0.059
synthesized cells              9,187         9,187         20,691           20,741
cell area (um2)                254,963       254,963       698,063          731,366
wire length (um)                                           3,351,810        3,359,163
power at the workload (mW)     4.77          4.72          76.01            77.00
core power (mW)                4.77          4.72          22.31            23.81
clock pin slew, typical (ps)                               126.1            129.9
IR drop, worst rail                                        0.23%            0.28%
spare share of logic cells     1.22%         1.22%         2.15%            1.99%
wrap time (ns)                 20,584        20,584        20,584           20,584
isolation time (ns)            20,642        20,642        20,642           20,642
line rate (Mb/s), class A lost 622.08, 0     622.08, 0     622.08, 0        622.08, 0
scan chain lengths                                         2,903 and 2,904  2,903 and 2,904
============================== ============= ============= ================ ================

The partition's power moved with the workload run alone, whose client source now starts its frames on
the value that the host samples. The top's core power rose by 1.5 mW with the deeper tree and the hold
buffers, within its goal of 31.0 mW. The spare share fell because the top has more logic cells.

Mutants
-------

The sign-off mutant check passed at both levels with the survivors of release 1.4: partition 27 of 30
(16 of 20 control; 3, 12, 26, 94, 102, 105 and 107), top 27 of 30 (19 of 20 control; 4, 19, 20 and
90). Coverage is 96.7% of lines and 94.6% of branches at the partition and 95.6% and 93.8% at the top.

Also run, and not run
---------------------

- ``make signoff-release`` on the same build passed under the release bars (29 and 30 checks, each
  level's figures equal to the record, 42 minutes beside the extra DRC run). ``make equiv-rpr_span``,
  ``make equiv-polydeuces`` and the partition's routed netlist proof (``EQ_NETLIST=final.v
  EQ_REMOVE_PORTS=scan_out``) gave EQUIVALENT. Sign-off's ``rtl`` check left the same compare points
  to its random runs as in release 1.4: 38 at the partition and the 16 bits of ``u_client_add.hec`` at
  the top, with no difference in 64 runs of 20,000 cycles.
- ``make drc-extra`` on the top's GDS (6 jobs within 20 GB, beside the release run and CI) ended in 89
  minutes with no hand step: 576 Pad.kR and 6 Pad.d1R markers in 2 of 272 rules, the bond pad markers
  of releases 1.3 and 1.4. Its runner stopped and resumed parts nine times to keep within its memory
  bound.
- ``.ci/run`` on a clean checkout of e4de3e2, with an empty home folder, passed in 12 minutes 15
  seconds, beside the extra DRC run.
- The ECO trial of ``eco_trial.rst`` was not repeated.
- The case benches read internal signals and run on the RTL only.
