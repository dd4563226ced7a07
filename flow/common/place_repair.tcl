# Setup repair at placement, with ideal clocks. Hold waits for the clock tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
