Partition routing: the east strip
=================================

The clock tree, routing and finish stages of ``rpr_span`` run from ``build/rpr_span/3_place.odb`` as
``make rpr_span-cts``, ``rpr_span-route``, ``rpr_span-finish`` and ``rpr_span-gds``. The tree is built
with leaf clusters of 8 (the Liberty fanout limit) and a skew bound of 0.3 ns, every port gets a buffer,
and setup and hold are repaired in the func and shift modes at the slow and fast corners together. The
repairs keep 15% of each capacitance and slew limit and 0.1 ns of hold in hand, and the routed repair
aims at 0.3 ns of setup, because sign-off extracts the slow corner with 12% more capacitance than the flow's
rules and the fast corner with 12% less.

The 900 x 1,125 um partition does not route. The 950 x 1,080 um outline of this record routes clean and
meets the flow's timing, and it is the committed outline: the top's floorplan takes it with 251 um between
the partitions (*Chip clock trees and routing* run record).

Cause
-----

The four SRAMs span 784 of the 900 um width. Their abstract blocks Metal1 to Metal3 over the whole macro,
and Metal4 over 94% of it once the supply pins are counted, so north-south wires can cross the SRAM stack
only in the 105 um strip east of it, on Metal2 and Metal4, which is about 2 x 219 tracks. In a global
route of the tree stage, 453 nets crossed the strip at y = 550 um, among them ``wrp_in_data`` (63), the
transit data register outputs (62), the secondary queue's read data (54), ``cfg_mac`` (44) and the primary
queue's read data and buffer (49). These join pins and SRAMs above and below the cut, so no placement
inside this outline removes them.

Layer adjustments only move the overflow. With the stock 0.05 on every layer the placement still
overflowed by 2,650 tracks, nearly all on the vertical layers in the strip, and a detailed route from the
tree stage with those adjustments was stopped after 9 iterations (9 minutes) that never fell below 13,759
markers (13,759, 53,245, 59,582, 38,758, 36,582, 13,802, 32,786, 59,904, 13,802). The committed route stage
stops at the global route::

    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 170% near
    (0.0, 504.0) um. With 5089 tracks over 115% and 1468 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

Trial outline
-------------

The trial widens the partition by 50 um and lowers it by 45 um, which keeps the starting utilization at
52.5% (cells over the core less the SRAMs). The strip grows to 155 um. Pins stay on their edges: the
transmit and receive FIFO ports move to 4 to 60 um and 64 to 120 um of the west edge, under the lowered
stack, ``trs_in_*`` ends at 1,075 um, and the top edge group moves to 842 to 945 um. Its scripts are the
committed ones with these settings (``die_area {0 0 950 1080}``, ``core_area {2.88 3.78 947.04 1076.04}``),
run into ``build/rpr_span/trial/w2b`` (tree and route) and ``w2d`` (finish). The picture
``rpr_span_route.png`` shows its signal wires: the pair channels and the strip are full, and Metal5 runs
east and west over the SRAMs.

A 1,000 x 1,125 um outline removed the vertical overflow as well (1,739 tracks left at adjustments of
0.3, 0.3 and 0.15, nearly all in the channel mouths), but starts at 43% utilization, under the 52% floor.

Global route adjustments of 0.3 on Metal2 (cell pins), 0.15 on Metal3 and 0.05 on Metal4 and Metal5 are
used, because the channel mouths and the strip need the upper layers' full capacity. The trial's global
route ends 471 tracks over the adjusted capacity, with 7 gcell edges over the free tracks, and the detailed
route closes in 179 s.

================================================ ================ ================
Figure                                           900 x 1,125      950 x 1,080
================================================ ================ ================
Strip east of the SRAMs (um)                     105              155
Starting utilization (%)                         54.2             52.5
Overflow, placement, 0.65/0.5/0.15 (tracks)      16,331           not run
Overflow, placement, 0.3/0.3/0.15                8,437            2,535
Overflow, placement, 0.3/0.15/0.05               5,736            444
Overflow, route stage, 0.3/0.15/0.05             6,083 (stops)    471
Gcell edges over free tracks, route stage        1,468            7
Detailed route markers                           over 13,759      0
Antenna violations, wiring faults after fill     not reached      0, 0
Setup slack, slow, flow extraction (ns)          not reached      +0.187
Hold slack, fast, flow extraction (ns)           not reached      +0.139
================================================ ================ ================

The trial's tree has 742 buffers, latency 0.92 to 1.19 ns and 271 ps of skew at the slow corner on
placement wires. The tree stage adds 150 hold buffers and the routed repair 154, and 15,363 fill cells
(``sg13g2_fill_1`` to ``fill_8``, no decap) fill the rows. The GDS streams with 134,831 vias of 17 kinds,
each as many as the DEF places.

Sign-off of the trial
---------------------

The trial was signed off with a copy of the partition's configuration whose ``[files]`` name the trial's
DEF and GDS. The first run, on a finish without port buffers and margins, failed timing and limits:

- setup -0.102 ns at the slow corner, from ``prot_span_fail`` to ``u_rx.close_pending``, where a
  ``sg13g2_buf_2`` drove 334 fF of wire from the port;
- hold -0.032 ns at the fast corner, from ``u_stq.dropping`` to the enable of ``clockgate$_152``;
- 5 outputs over their 300 fF limit (``u_rx.s1_word[20]`` 311 fF), and 524 ports with no buffer;
- port registers up to 0.73 ns from the mean clock arrival at the slow corner (``u_rx.fail_q``).

The tree stage now puts a buffer on every port (``test_mode`` by ``insert_buffer``, since ``buffer_ports``
leaves out inputs under case analysis), and the repairs keep the margins given above. The second run then
passed slack, clocks and port buffers (the port skew passed on the tree rebuilt after the port buffers, and
its cause in the first run was not traced), with 0.004 ns of setup left at the slow corner on
``u_stq.free[3]`` to ``u_stq.u_ram2.u_macro/A_MEN`` (0.18 ns less than the flow's extraction showed) and 3
outputs still 1% over 300 fF. The routed repair mends only broken limits, so the finish stage now repairs
loads and slews within the margin first and routes the touched nets again, and the routed repair aims at 0.3
ns of setup. It stops at +0.187 ns in the flow's timing, where ``rxf_ready`` is the worst end and further
steps gained less than they cost.

The third run, on this finish (``build/rpr_span/trial/w2d``, output in ``build/signoff/rpr_span.full``),
passed every layout, timing and deck check:

======================================= =================
Sign-off figure                         Trial, third run
======================================= =================
Setup slack, slow corner (ns)           +0.130
Hold slack, fast corner (ns)            +0.126
Port register skew (ns)                 0.195
Clock latency, skew (ns)                1.256, 0.261
Router markers, DRC and LVS items       0, passed, passed
Static IR drop (%)                      0.036
Power, workload (mW)                    9.80
Cell area (um2), utilization (%)        250,371, 84.2
======================================= =================

The worst setup path now runs from ``wrp_in_valid`` to ``u_egress.out_data[47]``.

Open
----

- The global route ends 471 tracks over the adjusted capacity (7 gcell edges over the free tracks),
  although the detailed route closes.
- Sign-off items outside the layout failed in the third run: gate simulation from random starts (``first
  transfer after reset reads id 0x00000000``, a bench reset that had no edge in simulation, since fixed
  and not rerun), branch coverage (85.1% of 90% with the workload run alone, since all ten runs) and
  mutants (20 of 30 and 11 of 20 caught), and the record (no row in ``runs/signoff.csv``).
- The kit's stricter antenna deck and density were not run.
