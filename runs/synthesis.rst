First synthesis of both levels
==============================

Both levels were synthesized from the working tree of the first complete RTL of the partition and the
top, at the slow corner (1.08 V, 125 C) with the functional-mode constraints. The partition is a black
box at the top and has no timing view yet, so paths into and out of it are timed by the synthesis
tool's default guesses. The run was repeated for clock-crossing FIFO depths of 6, 8, 11 and 16, with
the partition's ``DEPTH`` default set to the same value.

Cell counts
-----------

Logic cells leave out buffers, tie cells and the two partition instances. Pads (89) and SRAMs (3 at
the top, 4 in each partition) are counted. All levels is the top's own count plus twice the partition.

===== ============== ================ ================ ============ ============== ==============
DEPTH rpr_span logic polydeuces logic all levels logic rpr_span all polydeuces all all levels all
===== ============== ================ ================ ============ ============== ==============
6     8,510          27,380           44,400           8,708        29,686         47,102
8     8,536          30,841           47,913           8,753        33,604         51,110
11    8,316          36,152           52,784           8,496        39,424         56,416
16    8,319          43,642           60,280           8,489        48,840         65,818
===== ============== ================ ================ ============ ============== ==============

Every depth is above the planned 32,000 cells, and a depth of 6 comes nearest, at 44,400 logic cells
(39% over the plan). Each FIFO entry adds about 280 logic cells to each of the six FIFOs. The
partition is close to its planned 9,600 cells, and the excess lies at the top, where the register
file alone is about 6,500 cells and the six FIFOs about 11,000 at a depth of 8.

Partition port budgets
----------------------

The first run of the partition missed the clock by 4.34 ns by the synthesis estimate, on the path
from ``rxf_eof`` to ``rxf_ready``.

``rxf_ready`` answers the receive FIFO's ``rxf_valid`` in the same cycle, and it is the partition's
only path from an input port to an output port. Its inputs had 65% of the period outside and its
output 75%, more than a cycle together. The receive-side inputs now get 50% outside and ``rxf_ready``
35%, which leaves about 1 ns for the answer. With that budget and the higher synthesis effort the
estimate misses by 0.08 ns on the same path, which is left to sizing in layout.

Worst setup paths
-----------------

Slack from the synthesis timing report (ideal clocks, wire loads by fan-out, before repair), at a
depth of 8.

========== ========================================= ================================= ========
Level      Endpoint                                  Startpoint                        Slack ns
========== ========================================= ================================= ========
rpr_span   ``u_stq.committed[11]``                   ``u_stq.used[1]``                 -1.41
rpr_span   ``u_ptq.used[9]``                         ``u_ptq.used[1]``                 -1.09
rpr_span   ``u_egress.txf_hold``                     port ``txf_reset``                -0.95
rpr_span   ``u_rx.hec_crc[6]``                       ``u_rx.s1_word[61]``              -0.94
polydeuces ``u_client_add.hec[7]``                   ``u_client_add.hops[2]``          -1.05
polydeuces ``u_drop_queue.length[1][0]``             ``u_drop_queue.buffer_head[1]``   -0.48
========== ========================================= ================================= ========

The queue occupancy counters of the primary and secondary queues (about 36 gate levels), the HEC
check in ``rx_unit`` and the HEC of ``client_add`` are the deepest logic. The synthesis estimate with
wires and repair puts the partition at -0.08 ns (the ``rxf_ready`` path) and its register paths
within 0.1 ns of the clock. At the top the estimate was first led by the chip reset into the FIFO reset
synchronizers (-0.93 ns), an unbuffered tree of over 1,000 reset pins. Once the asynchronous inputs
named ``core_clk`` as their reference under their delay bounds, the top's estimate met the clock with
0.01 ns to spare, its latest path running into the HEC register of ``client_add``.

Equivalence
-----------

The partition's netlist was proved equal to its RTL (exit 0, about 20 s), with ``scan_en`` held at 0
and both resets asserted for four clocks. A copy with one NOR2 changed to a NAND2 failed as it must
(exit 1, not equivalent). The top's netlist was proved equal to its RTL too (exit 0, about a minute),
with the pads, SRAMs and partitions compared at their pins, so its clocks are taken as pad outputs.
The partition's first placed netlist, with its two scan chains stitched, was also proved equal to the
RTL (exit 0), with the scan outputs taken off both sides.

Synthesis at the chosen depth
-----------------------------

``DEPTH`` is set to 6, the value within 6 to 16 that comes nearest the planned 32,000 cells. The
figures below come from ``make ci-flow`` at commit 05838d5, after the RTL's timing fixes and with the
FIFO storage behind instantiated clock gates. Logic leaves out buffers, tie cells and the partition
instances, as above.

========== ========== =========== =============== ===========
Level      All cells  Logic cells Clock gates     Registers
========== ========== =========== =============== ===========
rpr_span   8,632      8,325       239             2,321
polydeuces 24,751     23,310      36              6,950
all levels 42,013     39,960      514             11,592
========== ========== =========== =============== ===========

The count stays 31% over the plan at the smallest depth. The top fell from 27,380 to 23,310 logic
cells between the two runs: the storage clock gates remove the enable multiplexers of each FIFO (560
storage bits each), and the timing fixes changed the rest. Most of the remaining excess is the register
file and its counters, which the plan estimated low. The synthesis estimate of slack is -1.04 ns in the partition and -2.14 ns at the top by
ideal clocks and fan-out wires before repair; both levels meet setup after placement and repair (see
``placement_timing_repair.rst``).

Open
----

- No clock gates were inferred at the top, against 236 in each partition. A FIFO whose write clock
  passes a clock multiplexer keeps all 560 storage enable multiplexers beside its gates, about 640
  cells more than with the clock straight from a port. The inferred gates have their test enable
  tied low, and scan insertion has to connect it to ``scan_en``.
- The reset synchronizer's test bypass is built of gates with a consensus term, so the raw chip
  reset reaches the domain resets in functional mode too. A kit multiplexer cell in ``reset_sync``
  would keep that path to the test mode.
- The early sign-off run on the synthesized netlists fails its constraint check until the partition's
  own port limits and, at the top, the partition's macro entry are configured. With them both levels
  passed it (constraints, exceptions and constrained endpoints in all three modes).
- The crossing check at the top fails on the reset synchronizers above (``reset/rst_n``), and passes with
  the multiplexer cell in place.
- Flat timing with the partition's view, hold, and the shift and BIST modes were not run at this
  stage.
