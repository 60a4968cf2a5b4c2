# TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR), as an own deck of the sign-off
# run. The kit's deck measures it as a separation from the wide lines, which it does not report between two
# wide lines, so here every TopMetal2 space is measured and kept where a wide line takes part.
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

# lines over 5 um wide
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

# under 5 um over a run of more than 50 um
long_runs = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
long_runs.polygons.interacting(wide).output("TM2.bR", "TopMetal2 space beside a line over 5.0 um wide, over a run of more than 50.0 um, under 5.0 um")
