# ==============================================================================
# cts.tcl : SRAM clocks, port budgets on the built tree, then repair
# ==============================================================================

source $::env(FLOW_COMMON)/clock_tree.tcl

# SRAM clocks
attach_macro_clocks
set_clock_wire_rc

# Long wires on the clock paths of clk_core's port registers split along
# the channels (clock_channels.tcl), before the aims below read the tree:
# the builder estimates every wire straight across the macros, and the
# router took the 84 um wire above six port registers of u_fir_i round
# over 205 um, 94 ps after the mean in run R12. CLOCK_WIRE_SPLIT is the
# longest piece in um; 0 leaves the tree as built. The rest of the tree
# stays as built: split throughout (run S11b), clk_pt's port registers
# spread from -55 to +55 ps of their mean on the global route, against 50.
set ::clock_tree_built 1
set port_statics {rst_core_n rst_reg_n rst_pt_n scan_mode scan_en mbist_mode}
if {$::env(CLOCK_WIRE_SPLIT) > 0} {
  channel_grid $::env(CLOCK_CHANNEL_HALO)
  estimate_parasitics -placement
  set split [split_long_clock_wires clk_core $::env(CLOCK_WIRE_SPLIT) [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
    [clock_path_nets [port_register_clock_pins $port_statics]]]
  utl::info FLW 944 "$split clock wires above clk_core's port registers split into pieces of at most $::env(CLOCK_WIRE_SPLIT) um"
  estimate_parasitics -placement
  report_clock_skew
}

# Port registers within 30 ps of the mean, against the sign-off limit of
# 59 ps (5% of the core period), before the SDC takes its references from
# this tree. In run T3 the pass control's port registers in the south strip
# were clocked up to 98 ps after the mean.
balance_port_registers clk_core slow $::env(PORT_CLOCK_MARGIN) 6 $port_statics

# Partition clock pins, sharp and on time against the balanced tree's mean
drive_partition_clock_pins clk_core slow bcjr_engine $::env(ENGINE_CLOCK_MEAN)

# The SDC is read again once the tree is built, so that at_mean_arrival
# gives every port budget its reference register. SDC_FILE is unset at this
# stage, hence the own variable.
source $::env(TOP_SDC_FILE)

estimate_parasitics -placement
report_clock_skew

# Hold misses by unit before repair, at the fast corner
set misses [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin  [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin /] 0]
  dict incr misses $unit
}
dict for {unit count} $misses {
  utl::info FLW 971 [format "hold misses before repair: %-28s %5d" $unit $count]
}
# The SRAM and pass-through hold repair needs more buffers than the
# default share of 20% of the instances (RSZ-0060 at a margin of 20 ps).
repair_design_helper
repair_timing_helper -max_buffer_percent 40
detailed_placement {*}$::env(TOP_LEGALIZE)
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
