# ilvaite_bcjr: sign-off configuration of the top level
include = "signoff/ilvaite_bcjr.limits.toml"
design  = "design.json"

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
