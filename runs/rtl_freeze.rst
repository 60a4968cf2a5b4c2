RTL freeze
==========

The RTL is frozen at commit 3ddd155, whose only change after the first full pass gave each entry of the
clock-crossing FIFOs a register of its own, so that the sign-off RTL reader maps the storage. From here
on an RTL change needs a reason from a report, a review finding or a failing test, and CI runs the
bench coverage of both levels.

The die side follows the specification's *Floorplan* section: 52% starting utilization of the
synthesized and scan-swapped cells of both levels plus the eleven SRAMs over the core less the keep-out
gives a 2,285 um core and a 2,986 um die, and the pad ring alone would need 2,640 um. The frozen RTL,
synthesized and placed by the committed flow (commit fa17691), starts at:

=========== ====================== ============ ====================
Level       Starting utilization   Target       Run
=========== ====================== ============ ====================
polydeuces  52.1%                  50 to 55%    ``make check-targets``
rpr_span    52.5%                  52 to 60%    ``make check-targets``
=========== ====================== ============ ====================

So the die stays at 2,986 um. Sign-off counts 24,554 synthesized cells at the top and 8,628 in the
partition, 41,810 in all at a FIFO depth of 6.

At freeze the bench passes all ten runs on the RTL (``build/signoff/polydeuces.bench_rtl``), and on the
synthesized and final netlists from three random starts at both levels (``polydeuces.gs``,
``rpr_span.gs``).
