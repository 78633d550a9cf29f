# ==============================================================================
# clock_mean.tcl : mean register clock arrival behind the partition pin
# ==============================================================================

# The timing views give the clock-tree paths to the earliest and the latest
# register only. The top aims each partition pin at its own registers' mean
# less this figure, written at SS from the same database as the views.
source $::env(SCRIPTS_DIR)/load.tcl

set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set result [find_sdc_file $stem.odb]
load_design $stem.odb [file tail [lindex $result 1]]
if {[lindex $result 0] >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif {[lindex $result 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 984 "one corner a session, not $::env(CORNERS)"
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
# The flow closes the partition with a 60 ps clock edge at its pin, the bar
# of the flat check. The top drives each pin from a BUFx16f beside it,
# whose edge is 18 ps at SS (the flat check on run S11b's global route),
# and the pin's first cells are then about 14 ps faster than at 60 ps:
# run R12's taps, aimed at the 60 ps figure, put every partition that
# much early.
set_input_transition 18 [get_ports clk_core]
set_clock_latency -source 0 [all_clocks]
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk_core]
if {$mean <= 0.0} {
  utl::error FLW 985 "no clock arrival at the registers of clk_core"
}

set channel [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_clock_$::env(CORNERS).txt w]
puts $channel [format "%.3f" $mean]
close $channel
utl::info FLW 986 [format "mean register clock arrival %.1f ps at %s" $mean $::env(CORNERS)]
