# ============================================================================
# report_place.tcl : bcjr_engine placed timing, recursion loops and Vt mix
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold before the clock tree
# ----------------------------------------------------------------------------
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

# ----------------------------------------------------------------------------
# Add-compare-select loops
# ----------------------------------------------------------------------------
foreach unit {u_fwd u_warm u_bwd} {
  puts "ACS loop $unit"
  report_checks -path_delay max -from [get_cells $unit/metric*] -to [get_cells $unit/metric*] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
