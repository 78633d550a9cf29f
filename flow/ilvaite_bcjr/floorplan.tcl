# ==============================================================================
# floorplan.tcl : outline derivation and scan swap
# ==============================================================================

# Outline (config.mk), for partitions of W x H = 137.592 x 105.84 um:
#   cluster        2W + 10.8 by 2H + 10.8 = 285.984 x 222.48 um, east side
#   north strip    12.96 um, sized for the FIRs, register file and settings
#                  crossing (1,800 um2 from synthesis, 2,400 um2 with scan
#                  and repair) at 55% of its rows outside the macro halos
#   south strip    8.64 um: pass control, BIST and lane registers, 490 um2,
#                  kept wide enough for the lower partitions' south pins
#   core height    8.64 + 222.48 + 12.96 = 244.08 um (904 rows)
#   die            246.24 um high, 1.6 x 246.24 = 393.984 um wide, so the
#                  core is 391.824 um wide
#   pass-through   6.48 um at the west and east edges, one column of 513
#                  stage flops beside their pins
#   frame buffer   two 33.25 um SRAMs per rail and a 16.2 um channel for
#                  the writer and reader registers
#   word strip     391.824 - 2 x 6.48 - 82.7 - 285.984 = 10.18 um between the
#                  SRAMs and the cluster, for 630 um2 of word registers
# The height and the 1.6 ratio set the width, so the word strip takes what
# is left. macro_place.tcl stops if the north or word strip is below 8 um.

source $::env(FLOW_COMMON)/scan_swap.tcl
scan_swap scan_en
