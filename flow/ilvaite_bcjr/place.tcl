# ==============================================================================
# place.tcl : setup repair after detailed placement
# ==============================================================================

# Repair sees the slow and fast corners together. Hold waits for the clock
# tree, since ideal clocks say nothing about it.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement {*}$::env(TOP_LEGALIZE)
check_placement -verbose
estimate_parasitics -placement
