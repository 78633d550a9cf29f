# ============================================================================
# bist.sdc : bcjr_engine memory BIST mode
# ============================================================================

source /opt/signoff/sdc.tcl
source flow/bcjr_engine/sdc/budgets.tcl

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
set period 1176.0
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -hold  8.0  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register files have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Memory BIST runs at the functional clock with the BIST mode pin set.
set_case_analysis 1 [get_ports mbist_mode]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
set_port_budgets $period
