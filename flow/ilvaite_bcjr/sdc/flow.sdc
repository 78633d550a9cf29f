# ==============================================================================
# flow.sdc : implementation constraints of ilvaite_bcjr
# ==============================================================================

set period(core) 1176
set period(reg)  10000
set period(pt)   1000
source flow/ilvaite_bcjr/sdc/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional clocks with scan off. scan_en and mbist_mode stay free, so the
# flow repairs shift paths (hold above all) and BIST paths at the
# functional periods, which are tighter than either test mode needs.
set_case_analysis 0 [get_ports scan_mode]

source flow/ilvaite_bcjr/sdc/ports.sdc

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------
# scan_en switches between shift and capture with the 100 MHz shift clock,
# so it is bounded to one shift period. mbist_mode changes only between
# tests, with the clocks quiet, and is bounded to one core period. Hold does
# not apply to either.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_max_delay $period(core) -ignore_clock_latency -from [get_ports mbist_mode]
foreach pin {scan_en mbist_mode} {
  set_false_path -hold -from [get_ports $pin]
}
