Sign-off excerpts
=================

Verdict lines of the sign-off runs named below, copied from their output (notes left out).

Release 1.5
-----------

Partition, in ``make signoff`` from a clean checkout at commit 6fe019f with ``--record``
(``build/signoff/rpr_span``). The checkout had no locked files beside it, so ``lock`` was not
applicable there::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 6 s
    PASS  antenna      1 of 1 items passed, 29 s
    PASS  crossings    4 of 4 items passed, 39 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  parasitics   3 of 3 items passed, 141 s
    PASS  corners      15 of 15 items passed, 143 s
    PASS  electrical   28 of 28 items passed, 145 s
    PASS  slack        63 of 63 items passed, 146 s
    PASS  routing      6 of 6 items passed, 160 s
    PASS  macros       7 of 7 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  lvs          10 of 10 items passed, 237 s
    PASS  power        3 of 3 items passed, 238 s
    PASS  bench        13 of 13 items passed, 320 s
    PASS  exceptions   3 of 3 items passed, 367 s
    PASS  constrained  26 of 26 items passed, 367 s
    PASS  clocks       15 of 15 items passed, 367 s
    PASS  sdc          29 of 29 items passed, 369 s
    PASS  rtl          7 of 7 items passed, 414 s
    PASS  ir           2 of 2 items passed, 421 s
    PASS  gatesim      20 of 20 items passed, 546 s
    PASS  drc          3 of 3 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 757 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rpr_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Top, in the same run (``build/signoff/polydeuces``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  grid         11 of 11 items passed, 58 s
    PASS  bench        18 of 18 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   28 of 28 items passed, 131 s
    PASS  slack        69 of 69 items passed, 136 s
    PASS  crossings    13 of 13 items passed, 140 s
    PASS  corners      15 of 15 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  macros       11 of 11 items passed, 167 s
    PASS  constrained  26 of 26 items passed, 210 s
    PASS  exceptions   3 of 3 items passed, 210 s
    PASS  clocks       39 of 39 items passed, 210 s
    PASS  sdc          34 of 34 items passed, 210 s
    PASS  gatesim      20 of 20 items passed, 317 s
    PASS  power        8 of 8 items passed, 345 s
    PASS  routing      6 of 6 items passed, 347 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  ir           2 of 2 items passed, 602 s
    PASS  rtl          7 of 7 items passed, 735 s
    PASS  lvs          25 of 25 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1681 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS polydeuces: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``make signoff-release`` on the same build, both levels side by side (``build/signoff/rpr_span.release``
and ``build/signoff/polydeuces.release``), last lines::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rpr_span: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS polydeuces: 30 passed; not applicable: lock, frozen, rebuilt, faults

Release 1.4
-----------

Partition, in ``make signoff`` from a clean checkout at commit 0a85247 with ``--record``
(``build/signoff/rpr_span``). The checkout had no locked files beside it, so ``lock`` was not
applicable there::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 5 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  crossings    4 of 4 items passed, 76 s
    PASS  bench        13 of 13 items passed, 88 s
    PASS  macros       7 of 7 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  corners      15 of 15 items passed, 114 s
    PASS  electrical   28 of 28 items passed, 125 s
    PASS  slack        63 of 63 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  routing      6 of 6 items passed, 236 s
    PASS  exceptions   3 of 3 items passed, 321 s
    PASS  clocks       15 of 15 items passed, 322 s
    PASS  constrained  26 of 26 items passed, 322 s
    PASS  sdc          29 of 29 items passed, 323 s
    PASS  rtl          7 of 7 items passed, 348 s
    PASS  lvs          10 of 10 items passed, 409 s
    PASS  power        3 of 3 items passed, 438 s
    PASS  ir           2 of 2 items passed, 498 s
    PASS  gatesim      20 of 20 items passed, 524 s
    PASS  drc          3 of 3 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 713 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rpr_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Top, in the same run (``build/signoff/polydeuces``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  bench        18 of 18 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  placement    3 of 3 items passed, 87 s
    PASS  grid         11 of 11 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   28 of 28 items passed, 111 s
    PASS  slack        69 of 69 items passed, 115 s
    PASS  corners      15 of 15 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  crossings    13 of 13 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  constrained  26 of 26 items passed, 173 s
    PASS  exceptions   3 of 3 items passed, 173 s
    PASS  clocks       39 of 39 items passed, 173 s
    PASS  sdc          34 of 34 items passed, 176 s
    PASS  macros       11 of 11 items passed, 213 s
    PASS  gatesim      20 of 20 items passed, 307 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  power        8 of 8 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  ir           2 of 2 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 647 s
    PASS  lvs          25 of 25 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1422 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS polydeuces: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``make signoff-release`` on the same build, both levels side by side (``build/signoff/rpr_span.release``
and ``build/signoff/polydeuces.release``), last lines::

    SIGNOFF PASS rpr_span: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS polydeuces: 30 passed; not applicable: lock, frozen, rebuilt, faults

Release 1.3
-----------

Partition, in ``make signoff`` from a clean checkout at commit 95eda52 with ``--record``
(``build/signoff/rpr_span``). The checkout had no locked files beside it, so ``lock`` was not
applicable there; ``signoff run --only lock`` at the same commit beside them passed at both levels::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 25 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  crossings    4 of 4 items passed, 47 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  parasitics   3 of 3 items passed, 111 s
    PASS  corners      15 of 15 items passed, 124 s
    PASS  electrical   28 of 28 items passed, 128 s
    PASS  slack        63 of 63 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  routing      6 of 6 items passed, 204 s
    PASS  lvs          10 of 10 items passed, 290 s
    PASS  constrained  26 of 26 items passed, 320 s
    PASS  clocks       15 of 15 items passed, 320 s
    PASS  exceptions   3 of 3 items passed, 320 s
    PASS  sdc          29 of 29 items passed, 321 s
    PASS  power        3 of 3 items passed, 328 s
    PASS  macros       7 of 7 items passed, 344 s
    PASS  ir           2 of 2 items passed, 357 s
    PASS  bench        13 of 13 items passed, 374 s
    PASS  drc          3 of 3 items passed, 576 s
    PASS  gatesim      20 of 20 items passed, 609 s
    PASS  rtl          7 of 7 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 786 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rpr_span: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Top, in the same run (``build/signoff/polydeuces``)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  bench        18 of 18 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  grid         11 of 11 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   28 of 28 items passed, 124 s
    PASS  crossings    12 of 12 items passed, 126 s
    PASS  slack        69 of 69 items passed, 128 s
    PASS  corners      15 of 15 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  macros       11 of 11 items passed, 158 s
    PASS  exceptions   3 of 3 items passed, 206 s
    PASS  clocks       39 of 39 items passed, 206 s
    PASS  constrained  26 of 26 items passed, 206 s
    PASS  sdc          34 of 34 items passed, 207 s
    PASS  routing      6 of 6 items passed, 345 s
    PASS  gatesim      20 of 20 items passed, 349 s
    PASS  power        8 of 8 items passed, 356 s
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  ir           2 of 2 items passed, 565 s
    PASS  rtl          7 of 7 items passed, 614 s
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  lvs          25 of 25 items passed, 1554 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS polydeuces: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Flat timing in the same run (``make flat-timing``)::

    FLAT func slow_1p08V_125C setup 0.038 ns hold 0.287 ns
    FLAT PASS func slow_1p08V_125C
    FLAT func typ_1p20V_25C setup 2.588 ns hold 0.164 ns
    FLAT PASS func typ_1p20V_25C
    FLAT func fast_1p32V_m40C setup 3.168 ns hold 0.103 ns
    FLAT PASS func fast_1p32V_m40C
    FLAT shift slow_1p08V_125C setup 8.245 ns hold 0.284 ns
    FLAT PASS shift slow_1p08V_125C
    FLAT shift typ_1p20V_25C setup 13.947 ns hold 0.164 ns
    FLAT PASS shift typ_1p20V_25C
    FLAT shift fast_1p32V_m40C setup 16.993 ns hold 0.086 ns
    FLAT PASS shift fast_1p32V_m40C
    FLAT bist slow_1p08V_125C setup 0.038 ns hold 0.287 ns
    FLAT PASS bist slow_1p08V_125C
    FLAT bist typ_1p20V_25C setup 2.588 ns hold 0.164 ns
    FLAT PASS bist typ_1p20V_25C
    FLAT bist fast_1p32V_m40C setup 3.168 ns hold 0.103 ns
    FLAT PASS bist fast_1p32V_m40C

``make signoff-release`` on the same build, the levels one after the other
(``build/signoff/rpr_span.release``, ``build/signoff/polydeuces.release``), each figure compared with
the record.

Partition::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  crossings    4 of 4 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 126 s
    PASS  corners      15 of 15 items passed, 126 s
    PASS  electrical   28 of 28 items passed, 126 s
    PASS  slack        63 of 63 items passed, 126 s
    PASS  macros       7 of 7 items passed, 135 s
    PASS  routing      6 of 6 items passed, 190 s
    PASS  bench        13 of 13 items passed, 192 s
    PASS  power        3 of 3 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  lvs          10 of 10 items passed, 253 s
    PASS  exceptions   3 of 3 items passed, 290 s
    PASS  clocks       15 of 15 items passed, 290 s
    PASS  constrained  26 of 26 items passed, 290 s
    PASS  sdc          29 of 29 items passed, 291 s
    PASS  ir           2 of 2 items passed, 298 s
    PASS  rtl          7 of 7 items passed, 328 s
    PASS  drc          3 of 3 items passed, 341 s
    PASS  gatesim      20 of 20 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 518 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rpr_span: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  bench        18 of 18 items passed, 62 s
    PASS  crossings    12 of 12 items passed, 108 s
    PASS  placement    3 of 3 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  antenna      1 of 1 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 191 s
    PASS  electrical   28 of 28 items passed, 191 s
    PASS  slack        69 of 69 items passed, 193 s
    PASS  corners      15 of 15 items passed, 193 s
    PASS  grid         11 of 11 items passed, 396 s
    PASS  clocks       39 of 39 items passed, 448 s
    PASS  constrained  26 of 26 items passed, 448 s
    PASS  exceptions   3 of 3 items passed, 448 s
    PASS  sdc          34 of 34 items passed, 448 s
    PASS  routing      6 of 6 items passed, 509 s
    PASS  power        8 of 8 items passed, 519 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  macros       11 of 11 items passed, 922 s
    PASS  gatesim      20 of 20 items passed, 942 s
    PASS  rtl          7 of 7 items passed, 1028 s
    PASS  mutants      2 of 2 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1496 s
    PASS  lvs          25 of 25 items passed, 1663 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS polydeuces: 30 passed; not applicable: lock, frozen, rebuilt, faults

Release 1.2
-----------

Partition, in ``make signoff`` from a clean checkout at commit 29c8d9e with ``--record``
(``build/signoff/rpr_span``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 7 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 31 s
    PASS  crossings    4 of 4 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  macros       7 of 7 items passed, 68 s
    PASS  electrical   28 of 28 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  corners      15 of 15 items passed, 149 s
    PASS  slack        63 of 63 items passed, 149 s
    PASS  power        3 of 3 items passed, 213 s
    PASS  routing      6 of 6 items passed, 228 s
    PASS  bench        13 of 13 items passed, 282 s
    PASS  rtl          7 of 7 items passed, 283 s
    PASS  exceptions   3 of 3 items passed, 291 s
    PASS  clocks       15 of 15 items passed, 292 s
    PASS  constrained  26 of 26 items passed, 292 s
    PASS  sdc          29 of 29 items passed, 293 s
    PASS  lvs          10 of 10 items passed, 296 s
    PASS  ir           2 of 2 items passed, 316 s
    PASS  coverage     3 of 3 items passed, 427 s
    PASS  gatesim      20 of 20 items passed, 458 s
    PASS  drc          3 of 3 items passed, 520 s
    PASS  mutants      2 of 2 items passed, 644 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rpr_span: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, in the same run (``build/signoff/polydeuces``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  bench        18 of 18 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         11 of 11 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  electrical   28 of 28 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  slack        69 of 69 items passed, 115 s
    PASS  corners      15 of 15 items passed, 116 s
    PASS  crossings    12 of 12 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  macros       11 of 11 items passed, 142 s
    PASS  clocks       39 of 39 items passed, 181 s
    PASS  constrained  26 of 26 items passed, 181 s
    PASS  exceptions   3 of 3 items passed, 181 s
    PASS  sdc          34 of 34 items passed, 182 s
    PASS  gatesim      20 of 20 items passed, 258 s
    PASS  power        8 of 8 items passed, 268 s
    PASS  routing      6 of 6 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 521 s
    PASS  ir           2 of 2 items passed, 522 s
    PASS  rtl          7 of 7 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1427 s
    PASS  lvs          25 of 25 items passed, 1476 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS polydeuces: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing in the same run (``make flat-timing``)::

    FLAT func slow_1p08V_125C setup 0.474 ns hold 0.377 ns
    FLAT PASS func slow_1p08V_125C
    FLAT func typ_1p20V_25C setup 2.713 ns hold 0.223 ns
    FLAT PASS func typ_1p20V_25C
    FLAT func fast_1p32V_m40C setup 3.210 ns hold 0.083 ns
    FLAT PASS func fast_1p32V_m40C
    FLAT shift slow_1p08V_125C setup 10.688 ns hold 0.310 ns
    FLAT PASS shift slow_1p08V_125C
    FLAT shift typ_1p20V_25C setup 15.421 ns hold 0.190 ns
    FLAT PASS shift typ_1p20V_25C
    FLAT shift fast_1p32V_m40C setup 17.737 ns hold 0.079 ns
    FLAT PASS shift fast_1p32V_m40C
    FLAT bist slow_1p08V_125C setup 0.474 ns hold 0.377 ns
    FLAT PASS bist slow_1p08V_125C
    FLAT bist typ_1p20V_25C setup 2.713 ns hold 0.223 ns
    FLAT PASS bist typ_1p20V_25C
    FLAT bist fast_1p32V_m40C setup 3.210 ns hold 0.083 ns
    FLAT PASS bist fast_1p32V_m40C

``make signoff-release`` on the same build, both levels side by side, one line a check from each run's
``report.json`` (``build/signoff/rpr_span.release``, ``build/signoff/polydeuces.release``), then the
verdict lines of the output.

Partition::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 31 s
    PASS  crossings    4 of 4 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 37 s
    PASS  bench        13 of 13 items passed, 70 s
    PASS  parasitics   3 of 3 items passed, 91 s
    PASS  electrical   28 of 28 items passed, 93 s
    PASS  corners      15 of 15 items passed, 98 s
    PASS  slack        63 of 63 items passed, 106 s
    PASS  macros       7 of 7 items passed, 116 s
    PASS  routing      6 of 6 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  clocks       15 of 15 items passed, 174 s
    PASS  constrained  26 of 26 items passed, 174 s
    PASS  exceptions   3 of 3 items passed, 174 s
    PASS  sdc          29 of 29 items passed, 176 s
    PASS  drc          3 of 3 items passed, 244 s
    PASS  lvs          10 of 10 items passed, 276 s
    PASS  power        3 of 3 items passed, 278 s
    PASS  rtl          7 of 7 items passed, 320 s
    PASS  gatesim      20 of 20 items passed, 320 s
    PASS  ir           2 of 2 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 499 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS rpr_span: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  bench        18 of 18 items passed, 38 s
    PASS  crossings    12 of 12 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  antenna      1 of 1 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  electrical   28 of 28 items passed, 149 s
    PASS  slack        69 of 69 items passed, 151 s
    PASS  corners      15 of 15 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  placement    3 of 3 items passed, 172 s
    PASS  grid         11 of 11 items passed, 195 s
    PASS  routing      6 of 6 items passed, 356 s
    PASS  constrained  26 of 26 items passed, 405 s
    PASS  clocks       39 of 39 items passed, 405 s
    PASS  exceptions   3 of 3 items passed, 406 s
    PASS  sdc          34 of 34 items passed, 407 s
    PASS  macros       11 of 11 items passed, 441 s
    PASS  gatesim      20 of 20 items passed, 468 s
    PASS  power        8 of 8 items passed, 486 s
    PASS  rtl          7 of 7 items passed, 541 s
    PASS  ir           2 of 2 items passed, 763 s
    PASS  mutants      2 of 2 items passed, 933 s
    PASS  drc          3 of 3 items passed, 1310 s
    PASS  lvs          25 of 25 items passed, 1579 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS polydeuces: 31 passed; not applicable: frozen, rebuilt, faults

The first sign-off of release 1.2, at 128ee80, gave the verdicts below. Its partition GDS equals that of
29c8d9e in every shape. Its top GDS differs in the fillers' Activ and GatPoly and in one spot of Metal2
to Metal4 wiring at (1010, 642) um, beside two hold buffers that the repair named in the other order, and
its recorded figures are the same.

Partition, in ``make signoff`` from a clean checkout at commit 128ee80 with ``--record``
(``build/signoff/rpr_span``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 7 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  crossings    4 of 4 items passed, 27 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 30 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  macros       7 of 7 items passed, 93 s
    PASS  electrical   28 of 28 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  corners      15 of 15 items passed, 129 s
    PASS  slack        63 of 63 items passed, 129 s
    PASS  routing      6 of 6 items passed, 132 s
    PASS  power        3 of 3 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  lvs          10 of 10 items passed, 194 s
    PASS  ir           2 of 2 items passed, 227 s
    PASS  exceptions   3 of 3 items passed, 231 s
    PASS  constrained  26 of 26 items passed, 231 s
    PASS  clocks       15 of 15 items passed, 231 s
    PASS  sdc          29 of 29 items passed, 232 s
    PASS  bench        13 of 13 items passed, 248 s
    PASS  rtl          7 of 7 items passed, 290 s
    PASS  gatesim      20 of 20 items passed, 403 s
    PASS  drc          3 of 3 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 537 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rpr_span: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, in the same run (``build/signoff/polydeuces``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  bench        18 of 18 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  crossings    12 of 12 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  antenna      1 of 1 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  gatesim      20 of 20 items passed, 212 s
    PASS  electrical   28 of 28 items passed, 219 s
    PASS  slack        69 of 69 items passed, 222 s
    PASS  corners      15 of 15 items passed, 225 s
    PASS  grid         11 of 11 items passed, 248 s
    PASS  clocks       39 of 39 items passed, 301 s
    PASS  constrained  26 of 26 items passed, 301 s
    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  sdc          34 of 34 items passed, 303 s
    PASS  power        8 of 8 items passed, 306 s
    PASS  macros       11 of 11 items passed, 313 s
    PASS  routing      6 of 6 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 423 s
    PASS  ir           2 of 2 items passed, 585 s
    PASS  rtl          7 of 7 items passed, 621 s
    PASS  drc          3 of 3 items passed, 1539 s
    PASS  lvs          25 of 25 items passed, 1555 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS polydeuces: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing in the same run (``make flat-timing``)::

    FLAT func slow_1p08V_125C setup 0.474 ns hold 0.377 ns
    FLAT PASS func slow_1p08V_125C
    FLAT func typ_1p20V_25C setup 2.713 ns hold 0.223 ns
    FLAT PASS func typ_1p20V_25C
    FLAT func fast_1p32V_m40C setup 3.210 ns hold 0.083 ns
    FLAT PASS func fast_1p32V_m40C
    FLAT shift slow_1p08V_125C setup 10.688 ns hold 0.310 ns
    FLAT PASS shift slow_1p08V_125C
    FLAT shift typ_1p20V_25C setup 15.421 ns hold 0.190 ns
    FLAT PASS shift typ_1p20V_25C
    FLAT shift fast_1p32V_m40C setup 17.737 ns hold 0.079 ns
    FLAT PASS shift fast_1p32V_m40C
    FLAT bist slow_1p08V_125C setup 0.474 ns hold 0.377 ns
    FLAT PASS bist slow_1p08V_125C
    FLAT bist typ_1p20V_25C setup 2.713 ns hold 0.223 ns
    FLAT PASS bist typ_1p20V_25C
    FLAT bist fast_1p32V_m40C setup 3.210 ns hold 0.083 ns
    FLAT PASS bist fast_1p32V_m40C

Release 1.1
-----------

Partition, in ``make signoff`` from a clean checkout at commit 4b7cb8b with ``--record``
(``build/signoff/rpr_span``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 223 s
    PASS  corners      15 of 15 items passed, 225 s
    PASS  bench        13 of 13 items passed, 225 s
    PASS  grid         7 of 7 items passed, 228 s
    PASS  electrical   28 of 28 items passed, 241 s
    PASS  slack        63 of 63 items passed, 256 s
    PASS  crossings    4 of 4 items passed, 276 s
    PASS  routing      6 of 6 items passed, 280 s
    PASS  power        3 of 3 items passed, 307 s
    PASS  lvs          10 of 10 items passed, 486 s
    PASS  macros       7 of 7 items passed, 499 s
    PASS  exceptions   3 of 3 items passed, 598 s
    PASS  constrained  26 of 26 items passed, 598 s
    PASS  clocks       15 of 15 items passed, 598 s
    PASS  sdc          29 of 29 items passed, 600 s
    PASS  ir           2 of 2 items passed, 698 s
    PASS  rtl          7 of 7 items passed, 734 s
    PASS  coverage     3 of 3 items passed, 760 s
    PASS  gatesim      20 of 20 items passed, 880 s
    PASS  drc          3 of 3 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1066 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_wrap_time_ns=20055 bench_isolation_time_ns=20443 bench_line_mbps_min=622.08 bench_class_a_lost=0 bench_wrap_ineligible_dropped=2 synth_cells=8558 die_area_um2=1.026e+06 core_area_um2=1.01e+06 cell_area_um2=2.511e+05 wire_length_um=1.2527e+06 power_mw=9.343 period_ns=8.51 setup_slack_ns=0.25714 hold_slack_ns=0.12298 timed_endpoints=13773 exceptions=3 excepted_endpoints=4644
    SIGNOFF PASS rpr_span: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, in the same run (``build/signoff/polydeuces``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  bench        18 of 18 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  crossings    12 of 12 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 182 s
    PASS  placement    3 of 3 items passed, 242 s
    PASS  grid         11 of 11 items passed, 269 s
    PASS  parasitics   3 of 3 items passed, 315 s
    PASS  electrical   28 of 28 items passed, 320 s
    PASS  slack        69 of 69 items passed, 337 s
    PASS  corners      15 of 15 items passed, 364 s
    PASS  macros       11 of 11 items passed, 385 s
    PASS  gatesim      20 of 20 items passed, 404 s
    PASS  power        8 of 8 items passed, 523 s
    PASS  exceptions   3 of 3 items passed, 528 s
    PASS  clocks       39 of 39 items passed, 528 s
    PASS  constrained  26 of 26 items passed, 528 s
    PASS  sdc          34 of 34 items passed, 531 s
    PASS  mutants      2 of 2 items passed, 632 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  ir           2 of 2 items passed, 1135 s
    PASS  rtl          7 of 7 items passed, 1282 s
    PASS  lvs          25 of 25 items passed, 2951 s
    PASS  drc          3 of 3 items passed, 3083 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_wrap_time_ns=20055 bench_isolation_time_ns=20443 bench_line_mbps_min=622.08 bench_class_a_lost=0 bench_wrap_ineligible_dropped=2 synth_cells=24631 die_area_um2=8.9162e+06 core_area_um2=5.2176e+06 cell_area_um2=7.1173e+05 wire_length_um=3.4397e+06 power_mw=104.93 period_ns=8.51 setup_slack_ns=0.84209 hold_slack_ns=0.12345 timed_endpoints=53098 exceptions=11 excepted_endpoints=36600 max_delays_ns=48.51
    SIGNOFF PASS polydeuces: 30 passed; not applicable: frozen, rebuilt, faults, record

Partition, ``make signoff-release-rpr_span`` on the same build (``build/signoff/rpr_span.release``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  crossings    4 of 4 items passed, 50 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  routing      6 of 6 items passed, 206 s
    PASS  macros       7 of 7 items passed, 244 s
    PASS  placement    3 of 3 items passed, 278 s
    PASS  parasitics   3 of 3 items passed, 373 s
    PASS  corners      15 of 15 items passed, 373 s
    PASS  electrical   28 of 28 items passed, 373 s
    PASS  slack        63 of 63 items passed, 373 s
    PASS  power        3 of 3 items passed, 384 s
    PASS  coverage     3 of 3 items passed, 451 s
    PASS  drc          3 of 3 items passed, 488 s
    PASS  lvs          10 of 10 items passed, 516 s
    PASS  bench        13 of 13 items passed, 538 s
    PASS  exceptions   3 of 3 items passed, 549 s
    PASS  clocks       15 of 15 items passed, 550 s
    PASS  constrained  26 of 26 items passed, 550 s
    PASS  sdc          29 of 29 items passed, 551 s
    PASS  rtl          7 of 7 items passed, 614 s
    PASS  ir           2 of 2 items passed, 628 s
    PASS  gatesim      20 of 20 items passed, 702 s
    PASS  mutants      2 of 2 items passed, 978 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_wrap_time_ns=20055 bench_isolation_time_ns=20443 bench_line_mbps_min=622.08 bench_class_a_lost=0 bench_wrap_ineligible_dropped=2 synth_cells=8558 die_area_um2=1.026e+06 core_area_um2=1.01e+06 cell_area_um2=2.511e+05 wire_length_um=1.2527e+06 power_mw=9.343 period_ns=8.51 setup_slack_ns=0.25714 hold_slack_ns=0.12298 timed_endpoints=13773 exceptions=3 excepted_endpoints=4644
    SIGNOFF PASS rpr_span: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Top, ``make signoff-release-polydeuces`` on the same build (``build/signoff/polydeuces.release``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  crossings    12 of 12 items passed, 177 s
    PASS  antenna      1 of 1 items passed, 275 s
    PASS  bench        18 of 18 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  placement    3 of 3 items passed, 425 s
    PASS  parasitics   3 of 3 items passed, 514 s
    PASS  electrical   28 of 28 items passed, 516 s
    PASS  slack        69 of 69 items passed, 523 s
    PASS  corners      15 of 15 items passed, 532 s
    PASS  grid         11 of 11 items passed, 722 s
    PASS  routing      6 of 6 items passed, 848 s
    PASS  exceptions   3 of 3 items passed, 878 s
    PASS  constrained  26 of 26 items passed, 883 s
    PASS  clocks       39 of 39 items passed, 885 s
    PASS  gatesim      20 of 20 items passed, 892 s
    PASS  sdc          34 of 34 items passed, 960 s
    PASS  power        8 of 8 items passed, 1087 s
    PASS  macros       11 of 11 items passed, 1096 s
    PASS  rtl          7 of 7 items passed, 1274 s
    PASS  ir           2 of 2 items passed, 1309 s
    PASS  mutants      2 of 2 items passed, 1982 s
    PASS  drc          3 of 3 items passed, 3091 s
    PASS  lvs          25 of 25 items passed, 3823 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_wrap_time_ns=20055 bench_isolation_time_ns=20443 bench_line_mbps_min=622.08 bench_class_a_lost=0 bench_wrap_ineligible_dropped=2 synth_cells=24631 die_area_um2=8.9162e+06 core_area_um2=5.2176e+06 cell_area_um2=7.1173e+05 wire_length_um=3.4397e+06 power_mw=104.93 period_ns=8.51 setup_slack_ns=0.84209 hold_slack_ns=0.12345 timed_endpoints=53098 exceptions=11 excepted_endpoints=36600 max_delays_ns=48.51
    SIGNOFF PASS polydeuces: 31 passed; not applicable: frozen, rebuilt, faults

The clean run at cb27ed3 before it gave the same verdicts and figures at both levels, ordinary and
release, and failed only the project's ``make cut-through-final`` (``release_1_1.rst``).

Release 1.0
-----------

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
