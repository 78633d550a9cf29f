# ==============================================================================
# top_estimate.tcl : top netlist and estimated parasitics at global route
# ==============================================================================

# Writes what the flat timing check reads from a sign-off output folder, from
# the top's globally routed database and the router's parasitic estimates,
# so that a run is judged before detailed routing. Physical-only cells are
# left out of the netlist, as in the final one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set out $::env(ESTIMATE_DIR)
file delete -force $out/layout $out/parasitics
file mkdir $out/layout $out/parasitics
estimate_parasitics -global_routing -spef_file $out/parasitics/estimate.spef
write_verilog -remove_cells [find_physical_only_masters] $out/layout/final.v

# one file a corner, under sign-off's corner names
foreach {corner name} {slow SS fast FF} {
  if {![file exists $out/parasitics/estimate_$corner.spef]} {
    utl::error FLW 990 "no estimate for corner $corner"
  }
  file rename $out/parasitics/estimate_$corner.spef $out/parasitics/$name.spef
}
