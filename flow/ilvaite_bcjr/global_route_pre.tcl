# ==============================================================================
# global_route_pre.tcl : ilvaite_bcjr routing capacity for global routing
# ==============================================================================

# The platform reserves 25% of every layer's tracks for pin access. Over
# the partitions, whose abstracts block M1 to M5, M6 is the only horizontal
# layer that the top may use, and its supply straps already take half of
# its tracks there. On run G6, global routing overflowed horizontally over
# the north-west partition and at the west mouth of the channel between the
# partition rows, and cleared it by taking long nets from the strip west
# of the partitions round by the north strip (one of 420 um between pins
# 158 um apart), which broke their slew limits at sign-off. There are no
# pins on M6 to reserve room for, so M6 keeps 5%. Set here, the placer
# keeps reading the platform's figure for every layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.25
