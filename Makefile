# ============================================================================
# Makefile : build, test and sign-off targets of Ilvaite-BCJR
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

COMMON_RTL    = rtl/common/clock_gate.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv
ENGINE_RTL    = rtl/engine/bcjr_pkg.sv $(filter-out rtl/engine/bcjr_pkg.sv,$(sort $(wildcard rtl/engine/*.sv)))
TOP_RTL       = $(sort $(wildcard rtl/top/*.sv))
MODELS        = rtl/models/fakeram7_256x256.sv rtl/models/fakeregfile_128x64.sv sim/cells/icg_cell.v

.PHONY: all lint cases cases-check bench ci signoff clean

all: lint bench

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module ilvaite_bcjr \
	  $(COMMON_RTL) $(ENGINE_RTL) $(TOP_RTL) $(MODELS)

# ----------------------------------------------------------------------------
# Reference model and test vectors
# ----------------------------------------------------------------------------
cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check
	python3 model/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check

# ----------------------------------------------------------------------------
# Testbench through sign-off's function group
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/ilvaite_bcjr.toml --only lock,design,bench --out build/signoff-bench

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/top.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
