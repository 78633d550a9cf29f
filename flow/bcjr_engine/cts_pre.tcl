# ============================================================================
# cts_pre.tcl : bcjr_engine clock tree settings
# ============================================================================

source $::env(FLOW_COMMON)/clock_tree.tcl

set_clock_wire_rc
detach_macro_clocks {fakeregfile_128x64}
