Sign-off excerpts
=================

Verdict lines of the sign-off runs named below, copied from their output (notes left out).

Partition, in ``make signoff`` from a clean checkout at commit 7edf3e3 with ``--record``
(``build/signoff/rpr_span`` of the release build)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  crossings    4 of 4 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 1030 s
    PASS  macros       7 of 7 items passed, 1042 s
    PASS  routing      6 of 6 items passed, 1164 s
    PASS  lvs          10 of 10 items passed, 1234 s
    PASS  bench        13 of 13 items passed, 1276 s
    PASS  coverage     3 of 3 items passed, 1289 s
    PASS  parasitics   3 of 3 items passed, 1319 s
    PASS  corners      15 of 15 items passed, 1320 s
    PASS  electrical   28 of 28 items passed, 1320 s
    PASS  slack        63 of 63 items passed, 1320 s
    PASS  exceptions   3 of 3 items passed, 1491 s
    PASS  constrained  26 of 26 items passed, 1491 s
    PASS  clocks       15 of 15 items passed, 1492 s
    PASS  sdc          29 of 29 items passed, 1494 s
    PASS  rtl          7 of 7 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 1815 s
    PASS  gatesim      20 of 20 items passed, 2085 s
    PASS  power        3 of 3 items passed, 2208 s
    PASS  ir           2 of 2 items passed, 2253 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rpr_span: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Top, in the same ``make signoff``, before the constraint fix: 28 checks passed, and one failed::

    FAIL  exceptions   2 of 3 items passed, 2313 s
            fail paths: 1 of 12 exceptions match no path in any mode: set_max_delay at constraints/polydeuces.sdc:134
    SIGNOFF FAIL polydeuces (not signed off): 28 passed; failed: exceptions; not applicable: lock, frozen, rebuilt, faults, record

Top, run again with ``--record`` on the same build at the release commit eca2104, with the bench of
commit 9ce8c60 (``build/signoff/polydeuces`` of the release build)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 8 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 1068 s
    PASS  placement    3 of 3 items passed, 1156 s
    PASS  grid         11 of 11 items passed, 1236 s
    PASS  crossings    12 of 12 items passed, 1273 s
    PASS  antenna      1 of 1 items passed, 1445 s
    PASS  bench        18 of 18 items passed, 2144 s
    PASS  parasitics   3 of 3 items passed, 2595 s
    PASS  electrical   28 of 28 items passed, 2596 s
    PASS  slack        69 of 69 items passed, 2599 s
    PASS  corners      15 of 15 items passed, 2603 s
    PASS  coverage     3 of 3 items passed, 3660 s
    PASS  routing      6 of 6 items passed, 3778 s
    PASS  macros       11 of 11 items passed, 3832 s
    PASS  constrained  26 of 26 items passed, 3886 s
    PASS  exceptions   3 of 3 items passed, 3886 s
    PASS  clocks       39 of 39 items passed, 3886 s
    PASS  sdc          34 of 34 items passed, 3887 s
    PASS  power        8 of 8 items passed, 3966 s
    PASS  rtl          7 of 7 items passed, 4004 s
    FAIL  gatesim      0 of 20 items passed, 4042 s
    PASS  ir           2 of 2 items passed, 4195 s
    PASS  mutants      2 of 2 items passed, 4416 s
    PASS  drc          3 of 3 items passed, 5214 s
    PASS  lvs          25 of 25 items passed, 5381 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL polydeuces (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, rebuilt, faults, record
            fail synth/test=add: fails from seed1, seed2, ones: BENCH FAIL 6 errors, after: 246239501 BENCH ERROR add_ready rose 31 add_clk cycles after the start of a short frame missed at an empty entry

Static IR drop at the top: 0.67% (8.1 mV) against 2.0%; in the partition 0.036% against 1.0%. Power on
the workload at the typical corner: 107.9 mW at the top, 9.80 mW per partition. The top's DRC ran the
kit's main rules and its density rules on the filled GDS without the extra rules, which sign-off leaves
out above 10,000 cells. Lock reads N/A in these runs, made in a separate clean checkout with nothing to
compare the locked limits against.
