#!/usr/bin/env python3
# ============================================================================
# top_power_estimate.py : top power and IR drop without the locked regfile entry
# ============================================================================
# The locked limits of the top give the register files a power figure, but at
# the top they lie inside the partitions and signoff stops power and ir on
# that entry. This writes a copy of the top's configuration without it and
# runs only those two checks, so that the top has power and drop figures.
# They are estimates and do not replace the sign-off run.
#
# python3 checks/top_power_estimate.py OUT [-D name=value ...]

import pathlib
import subprocess
import sys

ENTRY = "fakeregfile_128x64 = 2.0"

if len(sys.argv) < 2:
    sys.exit("usage: top_power_estimate.py OUT [-D name=value ...]")
out = pathlib.Path(sys.argv[1])

limits = pathlib.Path("signoff/ilvaite_bcjr.limits.toml").read_text()
config = pathlib.Path("signoff/ilvaite_bcjr.toml").read_text()
include = 'include = ["signoff/ilvaite_bcjr.limits.toml", "signoff/ilvaite_bcjr.bumps.toml"]\n'
if ENTRY not in limits or include not in config:
    sys.exit("top_power_estimate: the configuration no longer has the expected form")

# Scratch configuration
head, rest = limits.split("\n", 1)
front, tables = rest.split("[limits]", 1)
scratch = config.replace(include, 'include = ["signoff/ilvaite_bcjr.bumps.toml"]\n')
scratch = scratch.replace('design  = "design.json"', front + 'design  = "design.json"', 1)
scratch += "\n[limits]" + tables.replace(ENTRY + "\n", "", 1)

out.mkdir(parents=True, exist_ok=True)
path = out.parent / (out.name + ".toml")
path.write_text("# scratch copy without the register-file power entry\n" + scratch)

command = ["signoff", "run", str(path), "--only", "power,ir", "-j", "4", "--out", str(out)] + sys.argv[2:]
sys.exit(subprocess.run(command).returncode)
