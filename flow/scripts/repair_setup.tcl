# SETUP REPAIR
# Setup is repaired once at placement, so that the clock tree starts from
# met paths. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
