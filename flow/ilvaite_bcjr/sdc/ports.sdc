# ==============================================================================
# ports.sdc : port budgets, crossings and resets of ilvaite_bcjr
# ==============================================================================

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the top's own registers,
# the reference that the block's integrator gets. Every port is registered
# at the top, and the partitions' timing views hold their own paths. Where
# the partitions are read as netlists (the flat check), their registers
# are left out of the mean, so that both sessions share one reference.
source /opt/signoff/sdc.tcl

proc at_top_register_arrival {clock} {
  set partitions {}
  foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "bcjr_engine"} {
      lappend partitions "[get_full_name $cell]/*"
    }
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} [string map [list PARTITIONS [list $partitions]] {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach pattern PARTITIONS {
          if {[string match $pattern $name]} { set inside 1 }
        }
        if {!$inside} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }]
  set failed [catch {at_mean_arrival $clock} words]
  rename ::clock_arrival::latencies {}
  rename ::clock_arrival::all_latencies ::clock_arrival::latencies
  if {$failed} { error $words }
  return $words
}

set core_edge [at_top_register_arrival clk_core]
set reg_edge  [at_top_register_arrival clk_reg]
set pt_edge   [at_top_register_arrival clk_pt]

# ------------------------------------------------------------------------------
# clk_core: samples, north edge
# ------------------------------------------------------------------------------
set sample_in  [get_ports {smp_valid smp_data_i[*] smp_data_q[*]}]
set sample_out [get_ports smp_ready]
set_input_delay  {*}$core_edge -max 500 $sample_in
set_input_delay  {*}$core_edge -min 0   $sample_in
set_output_delay {*}$core_edge -max 500 $sample_out
set_output_delay {*}$core_edge -min 0   $sample_out

# ------------------------------------------------------------------------------
# clk_core: priors, extrinsics and BIST status, south edge
# ------------------------------------------------------------------------------
set lane_in  [get_ports {pri_valid pri_llr[*] ext_ready}]
set lane_out [get_ports {pri_ready ext_valid ext_llr[*] mbist_done mbist_fail}]
set_input_delay  {*}$core_edge -max 590 $lane_in
set_input_delay  {*}$core_edge -min 0   $lane_in
set_output_delay {*}$core_edge -max 590 $lane_out
set_output_delay {*}$core_edge -min 0   $lane_out

# ------------------------------------------------------------------------------
# clk_reg: register port, north edge
# ------------------------------------------------------------------------------
set register_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max 4000 $register_in
set_input_delay  {*}$reg_edge -min 0    $register_in
set_output_delay {*}$reg_edge -max 4000 $register_out
set_output_delay {*}$reg_edge -min 0    $register_out

# ------------------------------------------------------------------------------
# clk_pt: pass-through bus, west in and east out
# ------------------------------------------------------------------------------
set through_in  [get_ports {pt_in_valid pt_in_data[*]}]
set through_out [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay  {*}$pt_edge -max 450 $through_in
set_input_delay  {*}$pt_edge -min 0   $through_in
set_output_delay {*}$pt_edge -max 450 $through_out
set_output_delay {*}$pt_edge -min 0   $through_out

# ------------------------------------------------------------------------------
# Scan chains, south edge
# ------------------------------------------------------------------------------
# Each chain is timed against its own domain's clock, with a fifth of the
# period outside on either end.
source flow/ilvaite_bcjr/scan_chains.tcl
foreach {clock chains} $scan_chains {
  set domain       [string range $clock 4 end]
  set chain_edge   [set ${domain}_edge]
  set chain_budget [expr {0.2 * $period($domain)}]
  set chain_in  {}
  set chain_out {}
  foreach chain $chains {
    lappend chain_in  [get_ports scan_in[$chain]]
    lappend chain_out [get_ports scan_out[$chain]]
  }
  set_input_delay  {*}$chain_edge -max $chain_budget $chain_in
  set_input_delay  {*}$chain_edge -min 0             $chain_in
  set_output_delay {*}$chain_edge -max $chain_budget $chain_out
  set_output_delay {*}$chain_edge -min 0             $chain_out
}

# ------------------------------------------------------------------------------
# Crossings between clk_reg and clk_core
# ------------------------------------------------------------------------------
# Settings and status cross only in cfg_sync: a held word qualified by a
# four-phase request and acknowledge, each through a two-flop synchronizer.
# The word is captured at least two core cycles after its request reaches
# the first stage, so every crossing path is bounded to one core period,
# and hold does not apply between the asynchronous clocks.
foreach {launch capture} {clk_reg clk_core clk_core clk_reg} {
  set_max_delay $period(core) -ignore_clock_latency \
    -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# The resets are asynchronous inputs, sampled by the first flop of each
# domain's synchronizer, and no output follows a reset pin in function. Each
# pin is bounded to one period of its own clock, which in shift mode also
# covers the scan bypass to the synchronized reset's loads. Hold does not
# apply to an asynchronous input.
foreach {reset domain} {rst_core_n core rst_reg_n reg rst_pt_n pt} {
  set_max_delay $period($domain) -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}
