# ============================================================================
# pins.tcl : bcjr_engine pin placement by interface
# ============================================================================

source $::env(FLOW_COMMON)/pins.tcl

# West edge: settings, control, samples and test face the top's frame-buffer
# and word-register strips. The boundary band lines up with the east edge of
# the left neighbour across the vertical channel.
pin_group left 0.44 0.50 {smp_*}
pin_group left 0.50 0.55 {bnd_alpha_in*}
pin_group left 0.55 0.60 {bnd_beta_out*}
pin_group left 0.60 0.66 {clk_core rst_core_n ctl_*}
pin_group left 0.66 0.88 {cfg_*}
pin_group left 0.88 0.98 {scan_* mbist_*}

# East edge: boundary band toward the right neighbour
pin_group right 0.50 0.55 {bnd_alpha_out*}
pin_group right 0.55 0.60 {bnd_beta_in*}

# South edge: prior and extrinsic lanes toward the top's south strip. The
# lower row of engines meets that strip directly, and the upper row reaches it
# over the lower row on M6 and M7. Priors enter beside the sample memory and
# extrinsics leave beside the LLR unit.
pin_group bottom 0.10 0.20 {pri_*}
pin_group bottom 0.80 0.90 {ext_*}
