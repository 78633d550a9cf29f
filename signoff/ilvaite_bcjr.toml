# ilvaite_bcjr: sign-off configuration of the top level
include = ["signoff/ilvaite_bcjr.limits.toml", "signoff/ilvaite_bcjr.bumps.toml"]
design  = "design.json"

# Gate-level runs of 60,000-cell netlists take several times the default time-outs.
patience = 4

# The partition's views come from its repaired database. CI's early check
# reads views of the placed partition instead (-D engine_views=...).
[vars]
engine_views = "build/flow/bcjr_engine/results/asap7/bcjr_engine/eco"
results      = "build/flow/ilvaite_bcjr/results/asap7/ilvaite_bcjr"
layout       = "eco4"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
[files]
synth = "$results/base/1_2_yosys.v"
odb   = "$results/$layout/6_final.odb"
gds   = "$results/$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's models write by OR and the register file's model has one port, so
# the project's own models stand in for both.
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The partition enters as its abstract and its timing views, written from
# its routed database one corner a session.
[[macro]]
name = "bcjr_engine"
lef  = "$engine_views/bcjr_engine.lef"
gds  = "$engine_views/6_final.gds"
lib  = { slow = "$engine_views/bcjr_engine_slow.lib", typical = "$engine_views/bcjr_engine_typ.lib", fast = "$engine_views/bcjr_engine_fast.lib" }

# ------------------------------------------------------------------------------
# Timing modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/ilvaite_bcjr/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ilvaite_bcjr/sdc/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/ilvaite_bcjr/sdc/bist.sdc"]

# ------------------------------------------------------------------------------
# Port electrical and test ports
# ------------------------------------------------------------------------------
# Every input is driven by BUFx4_ASAP7_75t_R and every output drives 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan chains keep a fifth of their own clock's period outside, each end.
[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]

# BIST status leaves on the south edge with the lanes.
[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 0.59]

# In scan shift the functional ports keep their functional budgets.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pri_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ext_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The flow swaps flops for scan flops and stitches the chains after synthesis;
# the RTL declares the scan ports with outputs tied low.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and scan flops are inserted by the flow after synthesis"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "pass_ctrl"
text   = ["default: state <= IDLE"]
reason = "state is loaded only with IDLE, PRIME or RUN, so the fourth code of its two bits never occurs"

[[coverage.exclude]]
module = "mbist_2p"
text   = ["if (check && mismatch)"]
reason = "a read mismatch needs a faulty register file. The macro model has no faults, and mbist_mode changes only under a core reset, which restarts the test with its first write element"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.settings_req", "u_cfg_sync.settings_ack", "u_cfg_sync.status_req", "u_cfg_sync.status_ack"]
reason = "four-phase request and acknowledge of the settings and status words, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.settings_shadow", "u_cfg_sync.status_shadow"]
to     = ["u_cfg_sync.settings_core", "u_cfg_sync.status_reg"]
reason = "held words, captured only while the synchronized request is up and the sending side holds them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_reg.sync_q"]
to     = ["u_cfg_sync.u_reg_run_sync.meta"]
reason = "the register port's synchronized reset, seen in clk_core to hold the settings copy invalid while the register file is in reset"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n", "rst_pt_n"]
to     = ["u_rst_core.meta", "u_rst_reg.meta", "u_rst_pt.meta"]
reason = "asynchronous pins, sampled on assertion and release by the two flops of each domain's reset_sync"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload's activity counts over the window in which all four engines
# are busy every cycle, with the next frame's fill running beside them. The
# testbench prints both ends and asserts the engines' activity between them.
[power]
from_ns = "busy_start_ns"
to_ns   = "busy_end_ns"
