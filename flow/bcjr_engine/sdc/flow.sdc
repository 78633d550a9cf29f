# ============================================================================
# flow.sdc : bcjr_engine implementation constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ORFS runs from its own folder and reads a copy of this file among its
# results, so the table is found through BLOCK_DIR.
source $::env(BLOCK_DIR)/sdc/budgets.tcl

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
# No case analysis: scan_en, scan_mode and mbist_mode stay free so that
# repair sees the shift paths (hold) and the test enables together with
# the functional paths. Sign-off holds them per mode.

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
# Implementation and the timing views take each input group's stated edge
# and no driving cell, which the views would count into every arc. Sign-off
# drives the inputs with BUFx4, the only form it accepts at a partition.
set_input_transition 60 [get_ports clk_core]
set_port_transitions
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
set_port_budgets $period
