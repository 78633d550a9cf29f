# ============================================================================
# Makefile : build, test and sign-off targets of Ilvaite-BCJR
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

# Stages run again when an input's content changes, not its date: tracked
# files whose content is unchanged since the last build get their dates back
# (scripts/content_dates.py, record in build/.content-dates.json).
ifeq ($(MAKELEVEL),0)
  CONTENT_DATES := $(shell python3 scripts/content_dates.py 2>&1)
  $(if $(CONTENT_DATES),$(info $(CONTENT_DATES)))
endif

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
include checks/checks.mk
include flow/handoff/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level to GDS, then signoff at each level and the own scripts.
# TOP_LAYOUT names the top's signed layout: base, the routed database, eco,
# after the ECO stage, eco2, after its second hold round on sign-off's
# parasitics, or eco4 (the default), after the listed edits and hold repair
# of the fourth round. The top's flow reads the committed copy of the
# partition's views (TOP_ENGINE), so it runs to global routing beside the
# partition's flow (6 and 8 threads); its detailed routing starts once the
# partition's flow has ended, since the two routers together need about as
# much memory as the machine has. engine-views-check then compares the
# committed views with the partition's build. The partition's sign-off
# (4 jobs) runs beside the rest of the top's flow. Each step runs even when
# an earlier one fails, so that every miss is known; the target fails if any
# did. Both levels sign off with the release bars (SIGNOFF_FLAGS), as
# release 1.0 was.
SIGNOFF_FLAGS ?= --release

signoff:
	status=0; \
	mkdir -p build; rm -f build/.engine-flow.rc build/.engine-signoff.rc; \
	( $(MAKE) --no-print-directory engine-abstract > build/engine-flow.log 2>&1; \
	  echo $$? > build/.engine-flow.rc ) & \
	$(MAKE) --no-print-directory top-grt || status=1; \
	wait; cat build/engine-flow.log; \
	test "$$(cat build/.engine-flow.rc 2>/dev/null)" = 0 || status=1; \
	$(MAKE) --no-print-directory engine-views-check || status=1; \
	( signoff run signoff/bcjr_engine.toml -j 4 $(SIGNOFF_FLAGS) --out $(ENGINE_SIGNOFF) > build/engine-signoff.log 2>&1; \
	  echo $$? > build/.engine-signoff.rc ) & \
	$(MAKE) --no-print-directory $(if $(filter base,$(TOP_LAYOUT)),top-final,top-$(TOP_LAYOUT)) || status=1; \
	wait; cat build/engine-signoff.log; \
	test "$$(cat build/.engine-signoff.rc 2>/dev/null)" = 0 || status=1; \
	signoff run signoff/ilvaite_bcjr.toml -j 8 $(SIGNOFF_FLAGS) -D layout=$(TOP_LAYOUT) --out $(TOP_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory -k -j 4 checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
