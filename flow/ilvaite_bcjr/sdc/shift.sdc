# ==============================================================================
# shift.sdc : scan shift mode of ilvaite_bcjr
# ==============================================================================

set period(core) 10000
set period(reg)  10000
set period(pt)   10000
source flow/ilvaite_bcjr/sdc/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift: every clock runs at 100 MHz with the scan muxes and clock-gate
# test enables selected. Memory BIST stays off while scan is active.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source flow/ilvaite_bcjr/sdc/ports.sdc
