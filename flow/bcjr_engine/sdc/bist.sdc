# ============================================================================
# bist.sdc : bcjr_engine memory BIST mode
# ============================================================================

source /opt/signoff/sdc.tcl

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
# Every port meets a register of the top. The top keeps 40% of the period
# (470 ps) for that register's clock-to-output or setup (about 70 ps at SS)
# and up to 250 um of buffered M6/M7 wire (about 250 ps), and the partition
# keeps the remaining 60%.
set outside [at_mean_arrival clk_core]
set budget  [expr {0.40 * $period}]

set settings [get_ports {cfg_*}]
set control  [get_ports {rst_core_n ctl_start ctl_first ctl_step}]
set status   [get_ports {ctl_busy}]
set samples  [get_ports {smp_* pri_*}]
set results  [get_ports {ext_*}]
set bnd_in   [get_ports {bnd_alpha_in* bnd_beta_in*}]
set bnd_out  [get_ports {bnd_alpha_out* bnd_beta_out*}]
set test_in  [get_ports {scan_mode scan_en scan_in* mbist_mode}]
set test_out [get_ports {scan_out* mbist_done mbist_fail}]

set inputs  [concat $settings $control $samples $bnd_in $test_in]
set outputs [concat $status $results $bnd_out $test_out]

set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0.0     $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0     $outputs
