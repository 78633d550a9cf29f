# ============================================================================
# checks.mk : own sign-off scripts for targets signoff does not measure
# ============================================================================

CHECKS_WORK     ?= build/checks
ENGINE_SIGNOFF  ?= build/signoff/bcjr_engine
TOP_SIGNOFF     ?= build/signoff/ilvaite_bcjr
ENGINE_FINAL    ?= $(ENGINE_ECO)
TOP_LAYOUT      ?= eco4
TOP_FINAL       ?= $(TOP_WORK)/results/asap7/ilvaite_bcjr/$(TOP_LAYOUT)
CHECKS_OPENROAD  = openroad -exit -no_init -no_splash -threads 4

.PHONY: checks checks-flat-timing checks-flat-estimate checks-engine-hold-estimate checks-slvt checks-utilization checks-channels \
        scan-flush scan-flush-engine scan-flush-top xstate

checks: checks-flat-timing checks-slvt checks-utilization checks-channels scan-flush xstate

# ----------------------------------------------------------------------------
# Flat timing, partition edges and clocks from both levels' sign-off views
# ----------------------------------------------------------------------------
checks-flat-timing:
	mkdir -p $(CHECKS_WORK)
	status=0; for corner in slow fast; do \
	  TOP_OUT=$(TOP_SIGNOFF) ENGINE_OUT=$(ENGINE_SIGNOFF) CORNER=$$corner \
	  REPORT=$(CHECKS_WORK)/flat_timing_$$corner.txt \
	  sta -no_init -no_splash -threads 4 -exit checks/flat_timing.tcl || status=1; \
	done; exit $$status

# The same check on the top's global route, with the router's estimates for
# the top and the partition's sign-off extraction, to judge a run before
# detailed routing. It is not part of make checks.
TOP_ESTIMATE = $(CHECKS_WORK)/top_estimate

checks-flat-estimate:
	mkdir -p $(TOP_ESTIMATE)
	$(TOP_ORFS) ESTIMATE_DIR=$(abspath $(TOP_ESTIMATE)) \
	  run RUN_SCRIPT=$(abspath checks/top_estimate.tcl) RUN_LOG_NAME_STEM=5_9_estimate
	status=0; for corner in slow fast; do \
	  TOP_OUT=$(TOP_ESTIMATE) ENGINE_OUT=$(ENGINE_SIGNOFF) CORNER=$$corner \
	  REPORT=$(CHECKS_WORK)/flat_estimate_$$corner.txt \
	  sta -no_init -no_splash -threads 4 -exit checks/flat_timing.tcl || status=1; \
	done; exit $$status

# Partition hold under each sign-off mode on its global route, with the
# router's estimates, before detailed routing
checks-engine-hold-estimate:
	status=0; for mode in func shift bist; do \
	  $(ENGINE_ORFS) CORNERS="slow typ fast" REPO_DIR=$(abspath .) MODE=$$mode \
	    run RUN_SCRIPT=$(abspath checks/engine_hold_estimate.tcl) RUN_LOG_NAME_STEM=5_9_hold_$$mode || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Vt share, partition utilization and channels on the final databases
# ----------------------------------------------------------------------------
checks-slvt:
	ENGINE_ODB=$(ENGINE_FINAL)/6_final.odb TOP_ODB=$(TOP_FINAL)/6_final.odb \
	  $(CHECKS_OPENROAD) checks/slvt_share.tcl

checks-utilization:
	ENGINE_ODB=$(ENGINE_FINAL)/6_final.odb $(CHECKS_OPENROAD) checks/utilization.tcl

checks-channels:
	TOP_ODB=$(TOP_FINAL)/6_final.odb $(CHECKS_OPENROAD) checks/channels.tcl

# ----------------------------------------------------------------------------
# Scan shift through every chain, and no unknown control output after reset
# ----------------------------------------------------------------------------
scan-flush: scan-flush-engine scan-flush-top

scan-flush-engine:
	checks/scan_flush.py --top bcjr_engine --netlist $(ENGINE_FINAL)/6_final.v

scan-flush-top:
	checks/scan_flush.py --top ilvaite_bcjr --netlist $(TOP_FINAL)/6_final.v \
	  --partition $(ENGINE_FINAL)/6_final.v

xstate:
	checks/xstate.sh

