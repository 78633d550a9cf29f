# ==============================================================================
# final_report_pre.tcl : resistance of the power-only layers
# ==============================================================================

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
