Flat timing across both levels
==============================

``make flat-timing`` reads the final netlists of the top and of the partition, with each copy of the
partition under its own parasitics, into one session, and times every mode at the three corners with the
top's constraints and propagated clocks. It ran on the sign-off outputs ``build/signoff/polydeuces.full``
(the top's layout of commit 0373d25, on the partition's routed views) and ``build/signoff/rpr_span.full``
(the partition's layout of commit 3de025e).

===== ================= ============ ===========
Mode  Corner            Setup (ns)   Hold (ns)
===== ================= ============ ===========
func  slow_1p08V_125C   +0.128       +0.283
func  typ_1p20V_25C     +3.125       +0.189
func  fast_1p32V_m40C   +4.450       +0.126
shift slow_1p08V_125C   +11.349      +0.271
shift typ_1p20V_25C     +15.784      +0.179
shift fast_1p32V_m40C   +17.194      +0.100
bist  slow_1p08V_125C   +0.128       +0.283
bist  typ_1p20V_25C     +3.125       +0.189
bist  fast_1p32V_m40C   +4.450       +0.126
===== ================= ============ ===========

The worst setup path lies inside the west partition, from ``u_stq.free[3]`` to the enable of the third
STQ macro, as in the partition's own sign-off (+0.130 ns). The 75 port nets carry no parasitics, as in
sign-off's extraction, which leaves the bond pads' metal out. ``make flat-timing-selftest`` fails, as it
must, on a copy of the partition's slow parasitics with every capacitance twenty times larger.

Not run: the top's last layout (commit a4ea0d6, with the larger clock tree buffers), whose full sign-off
run had not produced parasitics when this was written.
