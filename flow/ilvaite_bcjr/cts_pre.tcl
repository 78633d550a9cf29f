# ==============================================================================
# cts_pre.tcl : ilvaite_bcjr clock tree settings
# ==============================================================================

source $::env(FLOW_COMMON)/clock_tree.tcl

set_clock_wire_rc
detach_macro_clocks {fakeram7_256x256}
