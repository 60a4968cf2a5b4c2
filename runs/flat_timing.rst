Flat timing across both levels
==============================

``make flat-timing`` reads the final netlists of the top and of the partition, with each copy of the
partition under its own parasitics, into one session, and times every mode at the three corners with the
top's constraints and propagated clocks. It ran within the release run's ``make signoff`` on the sign-off
outputs of the release build (``build/signoff/polydeuces`` and ``build/signoff/rpr_span``, layouts built
from a clean checkout at commit 7edf3e3), and again on the top's sign-off outputs at the release commit
eca2104, after its constraint fix.

The first run failed in func and bist at the slow corner::

    FLAT func slow_1p08V_125C setup -0.339 ns hold 0.371 ns
    Startpoint: add_data[3] (input port clocked by add_clk)
    Endpoint: u_span_east/u_rx.drop_word[0][2]$_DFFE_PP_ ... SCD
      8.51 max_delay, 5.80 input external delay, -0.34 slack (VIOLATED)

With the scan chains entering the partitions from the ``add_data`` pads, the pads' 5.8 ns board delay
counted into the one-core-period bound of the scan data pins, which the bound through the pads had
taken off before. That bound now applies wherever the partitions' own scan flops are visible, so in the
flat reading only. The second run:

===== ================= ============ ===========
Mode  Corner            Setup (ns)   Hold (ns)
===== ================= ============ ===========
func  slow_1p08V_125C   +0.128       +0.371
func  typ_1p20V_25C     +2.831       +0.216
func  fast_1p32V_m40C   +3.290       +0.114
shift slow_1p08V_125C   +10.867      +0.318
shift typ_1p20V_25C     +15.512      +0.201
shift fast_1p32V_m40C   +17.456      +0.085
bist  slow_1p08V_125C   +0.128       +0.371
bist  typ_1p20V_25C     +2.831       +0.216
bist  fast_1p32V_m40C   +3.290       +0.114
===== ================= ============ ===========

The worst setup path lies inside each partition, from ``u_stq.free[3]`` to the enable of the third
STQ macro, as in the partition's own sign-off (+0.130 ns). The 75 port nets carry no parasitics, as in
sign-off's extraction, which leaves the bond pads' metal out. ``make flat-timing-selftest`` fails, as it
must, on a copy of the partition's slow parasitics with every capacitance twenty times larger.

The top's sign-off run at the release commit times the chip at setup +0.633 ns and hold +0.085 ns with the
partitions as their Liberty views.
