# ==============================================================================
# bist.sdc : memory BIST mode of ilvaite_bcjr
# ==============================================================================

set period(core) 1176
set period(reg)  10000
set period(pt)   1000
source flow/ilvaite_bcjr/sdc/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Memory BIST at speed: the static BIST pin is set and scan is off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

source flow/ilvaite_bcjr/sdc/ports.sdc
