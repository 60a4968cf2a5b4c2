Sign-off excerpts
=================

Verdict lines of the sign-off runs named below, copied from their output.

Partition, full run on the 950 x 1,080 um layout (output folder build/signoff/rpr_span.full, layout of commit 3de025e, bench of the workload run alone)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  macros       7 of 7 items passed, 64 s
    PASS  crossings    4 of 4 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 71 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  corners      15 of 15 items passed, 72 s
    PASS  electrical   28 of 28 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  slack        63 of 63 items passed, 75 s
    PASS  exceptions   3 of 3 items passed, 130 s
    PASS  clocks       15 of 15 items passed, 131 s
    PASS  constrained  26 of 26 items passed, 131 s
    PASS  sdc          29 of 29 items passed, 133 s
    PASS  bench        4 of 4 items passed, 694 s
    FAIL  coverage     2 of 3 items passed, 775 s
    PASS  lvs          10 of 10 items passed, 792 s
    PASS  routing      6 of 6 items passed, 811 s
    PASS  power        3 of 3 items passed, 839 s
    PASS  rtl          7 of 7 items passed, 966 s
    PASS  ir           2 of 2 items passed, 986 s
    FAIL  mutants      0 of 2 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1171 s
    FAIL  gatesim      0 of 2 items passed, 1308 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_line_mbps_min=622.08 bench_class_a_lost=0 bench_wrap_ineligible_dropped=1 synth_cells=8628 die_area_um2=1.026e+06 core_area_um2=1.01e+06 cell_area_um2=2.5037e+05 wire_length_um=1.29
    SIGNOFF FAIL rpr_span (not signed off): 25 passed; failed: coverage, mutants, gatesim, record; not applicable: frozen, rebuilt, levels, goals, faults

Top, full run on the layout before the clock tree buffer change (build/signoff/polydeuces.full, layout of commit 0373d25; its DRC had not ended when this was written)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    FAIL  structure    5 of 6 items passed, 33 s
    PASS  placement    3 of 3 items passed, 631 s
    PASS  antenna      1 of 1 items passed, 660 s
    ERROR rtl          0 of 1 items passed, 698 s
    PASS  crossings    11 of 11 items passed, 707 s
    FAIL  equiv        5 of 6 items passed, 711 s
    PASS  grid         11 of 11 items passed, 749 s
    ERROR mutants      0 of 1 items passed, 765 s
    PASS  parasitics   3 of 3 items passed, 828 s
    PASS  electrical   28 of 28 items passed, 829 s
    PASS  slack        69 of 69 items passed, 832 s
    PASS  corners      15 of 15 items passed, 836 s
    PASS  bench        18 of 18 items passed, 853 s
    PASS  coverage     3 of 3 items passed, 853 s
    PASS  constrained  26 of 26 items passed, 1164 s
    FAIL  clocks       36 of 39 items passed, 1165 s
    PASS  exceptions   3 of 3 items passed, 1165 s
    PASS  sdc          34 of 34 items passed, 1166 s
    PASS  routing      6 of 6 items passed, 1302 s
    PASS  macros       11 of 11 items passed, 1312 s
    FAIL  gatesim      19 of 20 items passed, 1373 s
    PASS  power        8 of 8 items passed, 1400 s
    PASS  ir           2 of 2 items passed, 1616 s
    PASS  lvs          25 of 25 items passed, 2232 s

Top, layout, timing and deck checks on the layout of commit a4ea0d6 (build/signoff/polydeuces.layout2). Its equiv error came from an inserted-port entry for the partitions' scan pins, which the command refuses and which has been withdrawn::

    ERROR equiv        0 of 1 items passed, 32 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  crossings    11 of 11 items passed, 57 s
    PASS  placement    3 of 3 items passed, 197 s
    PASS  parasitics   3 of 3 items passed, 221 s
    PASS  antenna      1 of 1 items passed, 224 s
    PASS  electrical   28 of 28 items passed, 225 s
    FAIL  slack        67 of 69 items passed, 230 s
            fail output_setup/func/slow_1p08V_125C: -0.1831 ns (at least 0), u_add_admission.add_ready$_DFF_PN0_/Q to add_ready; 1 of 30 endpoints miss, by 0.1831 ns in all
    PASS  corners      15 of 15 items passed, 243 s
    PASS  grid         11 of 11 items passed, 286 s
    PASS  macros       11 of 11 items passed, 324 s
    PASS  clocks       39 of 39 items passed, 380 s
    PASS  routing      6 of 6 items passed, 483 s
    PASS  power        8 of 8 items passed, 882 s

Static IR drop at the top (full run): VDD 0.78%, VSS 0.75%, against 2.0%. In the partition: 0.036%, against 1.0%.
