# bcjr_engine: sign-off configuration of one detector partition
include = "signoff/bcjr_engine.limits.toml"
design  = "designs/bcjr_engine.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The frame buffer belongs to the top, whose RTL runs with the partition's
# bench; it needs its model here as well.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]
