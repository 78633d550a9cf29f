# ==============================================================================
# top.mk : ilvaite_bcjr top-level targets
# ==============================================================================

TOP_WORK    ?= build/flow/ilvaite_bcjr
TOP_CORES   ?= 8
TOP_RESULTS  = $(TOP_WORK)/results/asap7/ilvaite_bcjr/base
TOP_ECO      = $(TOP_WORK)/results/asap7/ilvaite_bcjr/eco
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

.PHONY: top-synth top-floorplan top-bumps top-place top-place-report top-cts top-grt top-route top-final top-eco top-abstract handoff top-clean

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

# Setup, hold and slew repair on the routed database, as the variant eco
top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_ECO)/6_final.gds

# The routed top of run T5 met timing and slew, and the repairs' new cells
# left a neighbour's pin without access point in the reroute (DRT-1231, runs
# T3 and T5), so the top's ECO moves registers onto leaf nets and repairs
# hold alone (TOP_ECO_REPAIR = hold; 0 for moves only, 1 for every repair).
# The clean rebuild of run C2 read +4.1 ps of hold in this stage where
# sign-off read -2.4 ps at FF: the margin covers that difference twice.
TOP_ECO_REPAIR      ?= hold
TOP_ECO_HOLD_MARGIN ?= 12

$(TOP_ECO)/6_final.gds: $(TOP_RESULTS)/6_final.odb flow/common/eco.tcl
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO)/5_route.sdc
	rm -f $(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco ECO_SOURCE=$(abspath $(TOP_RESULTS)) ECO_SETUP_MARGIN=10 ECO_PADDING=1 ECO_CLOCK_LEAVES=1 ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	test -f $(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Views of the block for chip integration, one corner a session
top-abstract: top-eco
	$(MAKE) --no-print-directory $(TOP_ECO)/ilvaite_bcjr_typ.lib

$(TOP_ECO)/ilvaite_bcjr_typ.lib: $(TOP_ECO)/6_final.gds
	for corner in slow typ fast; do \
	  $(TOP_ORFS) FLOW_VARIANT=eco do-generate_abstract CORNERS=$$corner || exit 1; \
	done

# Hand-off: GDS, LEF, Liberty, netlist, SPEF, SDC and the bump map
HANDOFF = build/handoff

handoff: top-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_ECO)/6_final.gds $(HANDOFF)/ilvaite_bcjr.gds
	cp $(TOP_ECO)/6_final.v $(HANDOFF)/ilvaite_bcjr.v
	cp $(TOP_ECO)/6_final.spef $(HANDOFF)/ilvaite_bcjr.spef
	cp $(TOP_ECO)/6_final.sdc $(HANDOFF)/ilvaite_bcjr.sdc
	cp $(TOP_ECO)/ilvaite_bcjr.lef $(HANDOFF)/
	cp $(TOP_ECO)/ilvaite_bcjr_slow.lib $(TOP_ECO)/ilvaite_bcjr_typ.lib $(TOP_ECO)/ilvaite_bcjr_fast.lib $(HANDOFF)/
	cp $(TOP_ENGINE)/6_final.gds $(HANDOFF)/bcjr_engine.gds
	cp $(TOP_ENGINE)/6_final.v $(HANDOFF)/bcjr_engine.v
	cp $(TOP_ENGINE)/6_final.spef $(HANDOFF)/bcjr_engine.spef
	cp flow/ilvaite_bcjr/bumps.csv $(HANDOFF)/

top-place-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/ilvaite_bcjr/report_place.tcl) \
	  RUN_LOG_NAME_STEM=3_place_report

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
