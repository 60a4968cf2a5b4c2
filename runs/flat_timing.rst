Flat timing across both levels
==============================

``make flat-timing`` reads the final netlists of the top and of the partition, with each copy of the
partition under its own parasitics, into one session, and times every mode at the three corners with the
top's constraints and propagated clocks. It ran on the sign-off outputs ``build/signoff/polydeuces.r2``
(the top's layout of commit fa17691, with the add_ready clock branch and the scan enable repair) and
``build/signoff/rpr_span.full`` (the partition's layout of commit 3de025e).

===== ================= ============ ===========
Mode  Corner            Setup (ns)   Hold (ns)
===== ================= ============ ===========
func  slow_1p08V_125C   +0.128       +0.264
func  typ_1p20V_25C     +3.356       +0.174
func  fast_1p32V_m40C   +4.617       +0.087
shift slow_1p08V_125C   +9.858       +0.264
shift typ_1p20V_25C     +14.903      +0.172
shift fast_1p32V_m40C   +17.367      +0.083
bist  slow_1p08V_125C   +0.128       +0.264
bist  typ_1p20V_25C     +3.356       +0.174
bist  fast_1p32V_m40C   +4.617       +0.087
===== ================= ============ ===========

The worst setup path lies inside the west partition, from ``u_stq.free[3]`` to the enable of the third
STQ macro, as in the partition's own sign-off (+0.130 ns). The 75 port nets carry no parasitics, as in
sign-off's extraction, which leaves the bond pads' metal out. ``make flat-timing-selftest`` fails, as it
must, on a copy of the partition's slow parasitics with every capacitance twenty times larger.

The top's sign-off run times it at setup +0.729 ns and hold +0.082 ns with the partitions as their Liberty
views. The layout of commit 0373d25 (before the larger clock tree buffers) gave +0.128 ns and +0.100 ns
flat.
