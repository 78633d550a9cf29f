# ==============================================================================
# scan.tcl : top scan chains 16 to 23, stitched by location
# ==============================================================================

source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(TOP_DIR)/scan_chains.tcl

# Chains 0 to 15 run through the partitions and are wired in the RTL. The
# top's own flops fill the rest, one clock domain to a chain.
set chains {}
foreach {clock numbers} $scan_chains {
  foreach chain $numbers {
    if {$chain < $scan_first_top_chain} continue
    lappend chains [list $clock "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
}
scan_stitch $chains {*/meta*} $::env(REPORTS_DIR)/scan_chains.txt
