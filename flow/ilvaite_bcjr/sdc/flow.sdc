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
# Functional clocks with every test pin free, so the flow repairs shift
# paths (hold above all), the reset bypass and BIST paths at the functional
# periods, which are tighter than either test mode needs. A scan_mode held
# by case analysis was left unbuffered by repair, and its net reached the
# reset synchronizers with a 1.1 ns slew (run T3).
source flow/ilvaite_bcjr/sdc/ports.sdc

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------
# scan_en switches between shift and capture with the 100 MHz shift clock,
# so it is bounded to one shift period. scan_mode only enters and leaves
# the shift mode and has the same bound, which also keeps its paths through
# the reset bypass clear of the output budgets. mbist_mode changes only
# between tests, with the clocks quiet, and is bounded to one core period.
# Hold does not apply to any of them.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set_max_delay $period(core) -ignore_clock_latency -from [get_ports mbist_mode]
foreach pin {scan_en scan_mode mbist_mode} {
  set_false_path -hold -from [get_ports $pin]
}
