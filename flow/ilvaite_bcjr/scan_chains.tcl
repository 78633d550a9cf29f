# ==============================================================================
# scan_chains.tcl : scan chain numbers by clock domain
# ==============================================================================

# Chain 4e+i runs through chain i of u_engine<e> and is wired in the RTL.
# Chains from scan_first_top_chain on hold the top's own flops, one clock
# domain to a chain, so no lockup latch is needed.
set scan_chains {
  clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21}
  clk_reg  {22}
  clk_pt   {23}
}
set scan_first_top_chain 16
