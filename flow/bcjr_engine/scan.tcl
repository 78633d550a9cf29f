# ============================================================================
# scan.tcl : bcjr_engine scan chain stitching
# ============================================================================

source $::env(FLOW_COMMON)/scan_stitch.tcl

set chains {
  {clk_core scan_in[0] scan_out[0]}
  {clk_core scan_in[1] scan_out[1]}
  {clk_core scan_in[2] scan_out[2]}
  {clk_core scan_in[3] scan_out[3]}
}
scan_stitch $chains {*sync*meta*} $::env(REPORTS_DIR)/scan_chains.txt
