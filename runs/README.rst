Runs
====

Each row is one run that decided something; its record is the file named in the first column. Slack
is at the slow corner (1.08 V, 125 C) with 5% derates and 3% setup uncertainty, on wires estimated from
the global placement after ``repair_design``, with ideal clocks. Hold is before any hold repair.
Overflow is the total of the global router's congestion table (Metal2 to Metal5, with the adjustments
of ``flow/congestion.tcl``). Area is the placed cell area without SRAMs and partitions.
Utilization is that of the floorplan before repairs (at the top: all cells and the eleven SRAMs over
the core less the keep-out). The netlists changed between runs as the RTL did, so each record names
the cell count it was made with.

=============================================  ==========  =====  ========  ========  ========  ========  ========  ======
Record                                         Level       Stage  WNS ns    TNS ns    Hold ns   Overflow  Area um2  Util %
=============================================  ==========  =====  ========  ========  ========  ========  ========  ======
``synthesis.rst``                              both        synth  see file
``rpr_span_pins_and_scan.rst`` (A)             rpr_span    place  -0.55     -13.44    -0.57     not run   238,816   55.0
``rpr_span_pins_and_scan.rst`` (B)             rpr_span    place  -0.08     -0.27     -0.55     not run   240,210   55.0
``rpr_span_read_registers.rst``                rpr_span    place  -0.01     -0.03     -0.56     23,485    238,082   55.0
``rpr_span_channels.rst`` (D)                  rpr_span    place  -0.36     -4.73     -0.56     17,595    239,529   48.4
``rpr_span_channels.rst`` (E)                  rpr_span    place  -0.60     -24.43    -0.56     18,441    238,069   55.0
``rpr_span_channels.rst`` (F)                  rpr_span    place  -0.32     -5.26     -0.54     15,409    239,849   55.7
``rpr_span_fifo_status_pins.rst`` (G)          rpr_span    place  -0.65     -21.05    -0.57     17,196    239,034   55.3
``rpr_span_fifo_status_pins.rst`` (H)          rpr_span    place  -0.03     -0.03     -0.58     15,694    238,337   55.3
``polydeuces_place.rst`` (1)                   polydeuces  place  -3.92     -7.62     -0.54     13,947    767,990   51.9
``polydeuces_place.rst`` (2)                   polydeuces  place  -3.59     -537.02   -0.58     21,129    772,975   52.2
``polydeuces_place.rst`` (3)                   polydeuces  place  -2.40     -46.40    -0.60     22,410    771,523   52.1
``polydeuces_constraints_and_resets.rst``      polydeuces  place  +0.37     0.00      -0.61     not run   see file  52.1
``placement_timing_repair.rst``                rpr_span    place  +0.42     0.00      -0.58     not run   see file  55.3
``placement_timing_repair.rst``                polydeuces  place  +0.27     0.00      -0.59     not run   see file  52.1
``rpr_span_route.rst`` (950 x 1,080 um)        rpr_span    final  +0.187    0.00      +0.139    471       250,371   52.5
``polydeuces_route.rst`` (run 6)               polydeuces  final  +0.526    0.00      +0.117    238       see file  52.1
``polydeuces_route.rst`` (routed views)        polydeuces  final  -0.085    see file  +0.107    see file  see file  52.1
``polydeuces_route.rst`` (clock branch)        polydeuces  final  +0.887    0.00      +0.110    616       see file  52.1
``polydeuces_closure.rst`` (release layout)    polydeuces  final  +0.707    0.00      +0.114    see file  see file  52.1
``gatesim_trace.rst``                          polydeuces  gates  see file
``release_1_1.rst`` (partition)                rpr_span    final  +0.159    0.00      +0.137    see file  251,102   52.7
``release_1_1.rst`` (top)                      polydeuces  final  see file  see file  see file  587       see file  52.2
``release_1_2.rst`` (partition)                rpr_span    final  +0.258    0.00      +0.083    see file  254,141   52.7
``release_1_2.rst`` (top)                      polydeuces  final  +0.840    0.00      +0.079    see file  see file  52.2
``eco_trial.rst``                              both        eco    see file
``power_1_3.rst`` (partition)                  rpr_span    final  +0.130    0.00      +0.125    985       254,738   52.7
``power_1_3.rst`` (top, first try)             polydeuces  grt    see file  see file  see file  4,250     see file  52.2
``power_1_3.rst`` (top)                        polydeuces  final  +0.890    0.00      +0.101    3,293     see file  52.2
``release_1_4.rst`` (partition)                rpr_span    final  +0.150    0.00      +0.118    876       254,963   53.5
``release_1_4.rst`` (top, first try)           polydeuces  grt    see file  see file  see file  12,485    see file  51.8
``release_1_4.rst`` (top)                      polydeuces  final  +0.834    0.00      +0.100    489       see file  51.8
``release_1_5.rst`` (top)                      polydeuces  final  +0.453    0.00      +0.104    315       see file  51.8
``release_1_6.rst`` (top)                      polydeuces  final  +0.435    0.00      +0.110    396       see file  51.8
=============================================  ==========  =====  ========  ========  ========  ========  ========  ======

Hold in the two placement repair rows is after the few hold buffers that the setup repair adds. Final
rows give the flow's own extracted timing, setup at the slow corner and hold at the fast one, and the
global route's tracks over the adjusted capacity. The sign-off command's verdicts on the routed layouts
are in ``signoff_excerpts.rst``.

The placed layouts are shown in ``rpr_span_place.png`` and ``polydeuces_place.png``, the routed ones in
``rpr_span_route.png`` and ``polydeuces_route.png``. The spare maps ``rpr_span_spares.png`` and ``polydeuces_spares.png``
are drawn by ``make spare-map-<level>`` (``checks/spare_map.py``) from the release layouts.
