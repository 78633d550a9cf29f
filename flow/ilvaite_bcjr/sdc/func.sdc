# ==============================================================================
# func.sdc : functional mode of ilvaite_bcjr
# ==============================================================================

set period(core) 1176
set period(reg)  10000
set period(pt)   1000
source flow/ilvaite_bcjr/sdc/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional operation: scan, scan shift and memory BIST are off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source flow/ilvaite_bcjr/sdc/ports.sdc
