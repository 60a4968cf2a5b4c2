Sign-off excerpts
=================

Verdict lines of the sign-off runs named below, copied from their output (notes left out).

Partition, full run with --record (output folder build/signoff/rpr_span.full2, layout of commit 3de025e, bench of commit 7ae633a)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  crossings    4 of 4 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 855 s
    PASS  routing      6 of 6 items passed, 936 s
    PASS  macros       7 of 7 items passed, 952 s
    PASS  lvs          10 of 10 items passed, 955 s
    PASS  parasitics   3 of 3 items passed, 1013 s
    PASS  corners      15 of 15 items passed, 1013 s
    PASS  electrical   28 of 28 items passed, 1013 s
    PASS  slack        63 of 63 items passed, 1013 s
    PASS  bench        13 of 13 items passed, 1113 s
    PASS  coverage     3 of 3 items passed, 1168 s
    PASS  rtl          7 of 7 items passed, 1218 s
    PASS  exceptions   3 of 3 items passed, 1229 s
    PASS  clocks       15 of 15 items passed, 1229 s
    PASS  constrained  26 of 26 items passed, 1229 s
    PASS  sdc          29 of 29 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 1438 s
    PASS  mutants      2 of 2 items passed, 1577 s
    PASS  power        3 of 3 items passed, 1924 s
    PASS  ir           2 of 2 items passed, 1978 s
    PASS  gatesim      20 of 20 items passed, 1980 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_line_mbps_min=622.08 bench_class_a_lost=0 bench_wrap_ineligible_dropped=1 synth_cells=8628 die_area_um2=1.026e+06 core_area_um2=1.01e+06 cell_area_um2=2.5037e+05 wire_length_um=1.2967e+06 power_mw=9.8018 period_ns=8.51 setup_slack_ns=0.13004 hold_slack_ns=0.12568 timed_endpoints=13766 exceptions=3 excepted_endpoints=4642
    SIGNOFF PASS rpr_span: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, full run with --record (build/signoff/polydeuces.full, top built at commit 6389725)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  crossings    11 of 11 items passed, 380 s
    OPEN  equiv        5 of 6 items passed, 407 s
            fail macros: 4 of 1616 macro inputs differ from the synthesised netlist: u_span_west/scan_in[0], u_span_west/scan_in[1], u_span_east/scan_in[0], u_span_east/scan_in[1] [open: tool: [[inserted]] takes top ports only, so the partitions' scan_in pins, which the scan chains rewire at layout, are compared with the synthesized netlist (4 of 1,616 macro inputs); the scan shift simulation of the placed chip shows those connections, and the partition's proof with scan_en at 0 shows them unused in function]
    FAIL  antenna      0 of 1 items passed, 1066 s
            fail nets: 1 nets break an antenna rule: net8416 on Metal3 at u_span_west/cfg_mac[33] (ratio 204.80, at most 200.00); see /var/cache/polydeuces/build/signoff/polydeuces.full/antenna/antenna.rpt
    PASS  placement    3 of 3 items passed, 1174 s
    PASS  parasitics   3 of 3 items passed, 1216 s
    PASS  electrical   28 of 28 items passed, 1220 s
    PASS  slack        69 of 69 items passed, 1237 s
    PASS  grid         11 of 11 items passed, 1247 s
    PASS  corners      15 of 15 items passed, 1265 s
    PASS  bench        18 of 18 items passed, 1287 s
    PASS  exceptions   3 of 3 items passed, 1438 s
    PASS  constrained  26 of 26 items passed, 1438 s
    PASS  clocks       39 of 39 items passed, 1439 s
    PASS  sdc          34 of 34 items passed, 1439 s
    PASS  routing      6 of 6 items passed, 1456 s
    PASS  macros       11 of 11 items passed, 1873 s
    OPEN  mutants      0 of 1 items passed, 1883 s
            error run: with no mutant on, run test=traffic of tb does not pass on the RTL as Yosys reads it: BENCH FAIL 118 errors, after: 398151000 BENCH ERROR traffic: frame never seen on port mask 4 (stream 100, 1608 bytes): 20200300000000420200010000012803e70d010000011f9b; see /var/cache/polydeuces/build/signoff/polydeuces.full/mutants/bench0/test=traffic.log (Yosys drops delays: a module that needs them goes under [[mutants.keep]]) [open: tool: the mutation flow writes line_rx's byte store as a 64-bit part-select of an 8-bit value at negative offsets, which the simulator evaluates wrongly (the written netlist is right in another simulator and in the reader's own evaluation), so the bench fails with no mutant on; the partition's mutants and the bench on the RTL stand in]
    PASS  coverage     3 of 3 items passed, 1906 s
    PASS  gatesim      20 of 20 items passed, 1958 s
    OPEN  rtl          4 of 6 items passed, 1969 s
            error registers: 16 of 6945 registers' next states are undecided, with differences elsewhere: u_client_add.hec[0], u_client_add.hec[10], u_client_add.hec[11], u_client_add.hec[12], u_client_add.hec[13] and 11 more [open: tool: 16 registers of client_add's HEC check are undecided, and the check lets undecided points rest on its random runs only where nothing else differs, while the macros item above differs by the command's fault; the bench's runs on the synthesized netlist (gatesim) exercise them]
            fail macros: 4 of 1616 macro inputs differ from the RTL: u_span_west/scan_in[0], u_span_west/scan_in[1], u_span_east/scan_in[0], u_span_east/scan_in[1] [open: tool: [[inserted]] takes top ports only, so the partitions' scan_in pins, which the scan chains rewire at layout, are compared with the RTL (4 of 1,616 macro inputs); the scan shift simulation of the routed chip shows those connections]
    PASS  power        8 of 8 items passed, 2123 s
    PASS  ir           2 of 2 items passed, 2341 s
    PASS  lvs          25 of 25 items passed, 2902 s
    PASS  drc          3 of 3 items passed, 3118 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_line_mbps_min=622.08 bench_class_a_lost=0 bench_wrap_ineligible_dropped=1 synth_cells=24554 die_area_um2=8.9162e+06 core_area_um2=5.2176e+06 cell_area_um2=7.0485e+05 wire_length_um=3.4616e+06 power_mw=108.33 period_ns=8.51 setup_slack_ns=0.72899 hold_slack_ns=0.082354 timed_endpoints=53071 exceptions=12 excepted_endpoints=36574 max_delays_ns=61.37
    SIGNOFF FAIL polydeuces (not signed off): 26 passed; failed: antenna; open: mutants, equiv, rtl; not applicable: frozen, rebuilt, faults, record

Static IR drop at the top: VDD 0.70% (8.46 mV) and VSS 0.53%, against 2.0%; in the partition 0.036%,
against 1.0%. Power on the workload at the typical corner: 108.3 mW at the top, 9.80 mW per partition.
The top's DRC ran the kit's main rules and its density rules on the filled GDS with no marker beyond the
986 pad exit notes (Pad.fR) that the command notes and does not count; LVS compared 538,068 instances,
34,380 nets and 79 ports with no open, short or port fault.

The antenna check alone, run again once its row was listed (build/signoff/polydeuces.antenna)::

    OPEN  antenna      0 of 1 items passed, 86 s
    SIGNOFF PARTIAL polydeuces (not signed off): 0 passed; open: antenna
