# TM2.bR as the kit's rule table words it: 5.0 um of space beside a
# TopMetal2 line wider than 5.0 um where the two run side by side for more
# than 50.0 um, outside inductor regions. The kit's deck measures the wide
# lines against all of TopMetal2 in a two-layer check, which reported nothing
# on release 1.0's top, where two 6 um straps run 4.22 um apart. Here the
# space is measured on the one layer and kept where a wide line borders it.
source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0).not(input(27, 0))
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
narrow_space = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
narrow_space.polygons.interacting(wide).output("TM2.bR_wide", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
puts "wide_spacing completed"
