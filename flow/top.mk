# ==============================================================================
# top.mk : ilvaite_bcjr top-level targets
# ==============================================================================

TOP_WORK    ?= build/flow/ilvaite_bcjr
TOP_CORES   ?= 6
TOP_RESULTS  = $(TOP_WORK)/results/asap7/ilvaite_bcjr/base
TOP_ENGINE  ?= build/flow/bcjr_engine/results/asap7/bcjr_engine/eco

# The platform sets DONT_USE_CELLS with '=', so the list must come from the
# command line. DFFHQx4 has no scan twin and would escape the scan swap.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs from the repository's root, where the SDC finds its parts.
TOP_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/ilvaite_bcjr/config.mk) \
               WORK_HOME=$(abspath $(TOP_WORK)) \
               NUM_CORES=$(TOP_CORES) \
               DONT_USE_CELLS='$(TOP_DONT_USE)' \
               ENGINE_VIEWS=$(abspath $(TOP_ENGINE)) \
               MACRO_PORTS=$(abspath $(TOP_WORK)/macro_ports.v)

.PHONY: top-synth top-floorplan top-bumps top-place top-place-report top-cts top-grt top-route top-final top-clean

# Port-only declarations of the macros for synthesis. The partition enters
# as its abstract from its repaired database (make engine-abstract), or from
# its placed database in CI (make engine-abstract-early).
$(TOP_WORK)/macro_ports.v: $(TOP_ENGINE)/bcjr_engine_typ.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(TOP_ENGINE)/bcjr_engine_typ.lib \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib; write_verilog -blackboxes $@"

top-synth: $(TOP_WORK)/macro_ports.v
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

# Bump map and IR feed points from the floorplan's M9 straps, written into
# the committed map and sign-off's source list
top-bumps: top-floorplan
	BUMP_MAP=$(abspath flow/ilvaite_bcjr/bumps.csv) \
	BUMP_SOURCES=$(abspath signoff/ilvaite_bcjr.bumps.toml) \
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/ilvaite_bcjr/bumps.tcl) RUN_LOG_NAME_STEM=2_bumps

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

top-place-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/ilvaite_bcjr/report_place.tcl) \
	  RUN_LOG_NAME_STEM=3_place_report

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
