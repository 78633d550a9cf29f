# ==============================================================================
# clocks.sdc : clocks, uncertainty and derates of ilvaite_bcjr
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The mode file sets period(core), period(reg) and period(pt) in ps.
create_clock -name clk_core -period $period(core) [get_ports clk_core]
create_clock -name clk_reg  -period $period(reg)  [get_ports clk_reg]
create_clock -name clk_pt   -period $period(pt)   [get_ports clk_pt]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
foreach {clock domain} {clk_core core clk_reg reg clk_pt pt} {
  set setup_margin [expr {ceil(0.3 * $period($domain)) / 10.0}]
  set_clock_uncertainty -setup $setup_margin [get_clocks $clock]
  set_clock_uncertainty -hold  8             [get_clocks $clock]
}

# The three clocks are asynchronous. Paths between them stay timed
# (-allow_paths), so each crossing keeps the bound that ports.sdc gives it.
set_clock_groups -asynchronous -allow_paths \
  -group [get_clocks clk_core] \
  -group [get_clocks clk_reg] \
  -group [get_clocks clk_pt]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The frame-buffer SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
