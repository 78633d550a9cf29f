# ============================================================================
# budgets.tcl : bcjr_engine port budgets by port group
# ============================================================================

# top_pct is the share of the period outside the partition, min_ps the
# earliest change at the pin and slew_ps the edge that the top delivers at
# SS. Delays count from the mean clock arrival at the partition's registers.
set port_budgets [dict create]

# ----------------------------------------------------------------------------
# Inputs from the top's registers
# ----------------------------------------------------------------------------
# The top's port registers can be clocked 30 ps before the partition's and
# their wire to the pin can be short, so these inputs take -30 ps and the
# partition pads its own hold from the pin to its first registers.

# Settings, BIST mode and samples meet a register at most two cells from
# the pin, so the top takes 70% of the period for its long routes.
dict set port_budgets settings {
  ports      {cfg_*}
  direction  in
  registered 1
  top_pct    70
  min_ps     -30
  slew_ps    150
}

dict set port_budgets bist {
  ports      {mbist_mode}
  direction  in
  registered 1
  top_pct    70
  min_ps     -30
  slew_ps    150
}

dict set port_budgets samples {
  ports      {smp_* pri_*}
  direction  in
  registered 0
  top_pct    70
  min_ps     -30
  slew_ps    150
}

dict set port_budgets control {
  ports      {rst_core_n ctl_start ctl_first ctl_step}
  direction  in
  registered 0
  top_pct    40
  min_ps     -30
  slew_ps    150
}

# ----------------------------------------------------------------------------
# Inputs from the neighbour and the top's pins
# ----------------------------------------------------------------------------
# The neighbour's output buffer drives 11 um of channel and the receiver's
# own wire to its first cells, so the boundary inputs have sharper edges
# than the top's long wires give.
dict set port_budgets boundary_in {
  ports      {bnd_alpha_in* bnd_beta_in*}
  direction  in
  registered 0
  top_pct    40
  min_ps     0
  slew_ps    100
}

dict set port_budgets test_in {
  ports      {scan_mode scan_en scan_in*}
  direction  in
  registered 0
  top_pct    40
  min_ps     0
  slew_ps    150
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# Every output leaves a register through a port buffer, so the top takes 65%
# of the period for its long routes.
dict set port_budgets status {
  ports      {ctl_busy}
  direction  out
  top_pct    65
  min_ps     0
}

dict set port_budgets results {
  ports      {ext_*}
  direction  out
  top_pct    65
  min_ps     0
}

dict set port_budgets boundary_out {
  ports      {bnd_alpha_out* bnd_beta_out*}
  direction  out
  top_pct    65
  min_ps     0
}

dict set port_budgets test_out {
  ports      {scan_out* mbist_done mbist_fail}
  direction  out
  top_pct    65
  min_ps     0
}

# ----------------------------------------------------------------------------
# Port delays of one mode
# ----------------------------------------------------------------------------
proc set_port_budgets {period} {
  set outside [at_mean_arrival clk_core]
  dict for {group budget} $::port_budgets {
    set ports [get_ports [dict get $budget ports]]
    set max   [expr {[dict get $budget top_pct] * $period / 100.0}]
    set min   [dict get $budget min_ps]
    if {[dict get $budget direction] eq "in"} {
      set_input_delay  {*}$outside -max $max $ports
      set_input_delay  {*}$outside -min $min $ports
    } else {
      set_output_delay {*}$outside -max $max $ports
      set_output_delay {*}$outside -min $min $ports
    }
  }
}

# ----------------------------------------------------------------------------
# Input edges
# ----------------------------------------------------------------------------
# The stated edge is the slowest that the top delivers, and binds setup.
# Hold binds at the sharpest: a strong driver beside the pin. Run R11's
# partition, repaired against the stated edges alone, missed hold at sign-off
# by up to 11.7 ps at FF on 72 endpoints behind cfg_ and scan_ inputs, where
# sign-off's BUFx4 gives a 9.6 to 10.1 ps edge at TT. The minimum edge is
# therefore set to 10 ps on every input.
set port_min_slew_ps 10

proc set_port_transitions {} {
  dict for {group budget} $::port_budgets {
    if {[dict get $budget direction] eq "in"} {
      set ports [get_ports [dict get $budget ports]]
      set_input_transition -max [dict get $budget slew_ps] $ports
      set_input_transition -min $::port_min_slew_ps $ports
    }
  }
}
