# ============================================================================
# flow.mk : bcjr_engine partition targets
# ============================================================================

ENGINE_WORK     ?= build/flow/bcjr_engine
# Thread count of the partition's flow, pinned: placement and routing
# results differ between thread counts, and at a fixed count a rebuild from
# the committed files repeats the signed layout exactly.
ENGINE_CORES    ?= 6
ENGINE_RESULTS   = $(ENGINE_WORK)/results/asap7/bcjr_engine/base
ENGINE_ECO       = $(ENGINE_WORK)/results/asap7/bcjr_engine/eco

# The platform sets DONT_USE_CELLS with '=', so the list must come from the
# command line. DFFHQx4 has no scan twin and would escape the scan swap.
ENGINE_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT alone. Given all three flavors, ABC took 37% SLVT
# before any repair. Placement repair may then swap critical cells to SLVT.
ENGINE_SYNTH_DONT_USE = $(ENGINE_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

ENGINE_ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(abspath flow/bcjr_engine/config.mk) \
                   WORK_HOME=$(abspath $(ENGINE_WORK)) \
                   NUM_CORES=$(ENGINE_CORES)

.PHONY: engine-synth engine-outline engine-floorplan engine-place engine-place-report engine-cts engine-grt engine-route engine-final engine-eco engine-regfile-vias engine-abstract engine-abstract-early engine-views engine-views-check engine-check engine-clean

engine-synth:
	$(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_SYNTH_DONT_USE)' synth

# Outline for 54% utilization at 1.3:1 from the synthesized netlist. Its
# result is copied into config.mk by hand, so that the top sees a fixed size.
engine-outline: engine-synth
	echo 'read_db $(abspath $(ENGINE_RESULTS)/1_synth.odb); source flow/common/outline.tcl; outline_from_synthesis 0.54 1.3 1.08' | \
	openroad -exit -no_init -no_splash

engine-floorplan: engine-synth
	$(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' floorplan

engine-place: engine-floorplan
	$(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' place

engine-cts: engine-place
	$(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' cts

engine-grt: engine-cts
	$(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' grt

engine-route: engine-grt
	$(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' route

engine-final: engine-route
	$(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' finish

# Setup and hold repair on the routed database, with its extracted
# parasitics, as the variant eco. The register files' supply vias then take
# one row of cuts (flow/bcjr_engine/regfile_vias.tcl), and ORFS writes the
# final views and GDS.
ENGINE_ECO_ORFS = $(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' FLOW_VARIANT=eco
ENGINE_VIAS_LOG = $(ENGINE_WORK)/logs/asap7/bcjr_engine/eco/6_0_regfile_vias.log

engine-eco: engine-final
	$(MAKE) --no-print-directory $(ENGINE_ECO)/6_final.gds

$(ENGINE_ECO)/6_final.gds: $(ENGINE_RESULTS)/6_final.odb flow/common/eco.tcl flow/bcjr_engine/regfile_vias.tcl
	mkdir -p $(ENGINE_ECO)
	cp $(ENGINE_RESULTS)/5_route.sdc $(ENGINE_ECO)/5_route.sdc
	rm -f $(ENGINE_ECO)/6_1_fill.odb
	$(ENGINE_ECO_ORFS) ECO_SOURCE=$(abspath $(ENGINE_RESULTS)) ECO_SETUP_MARGIN=10 \
	  run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ENGINE_ECO)/6_1_fill.odb
	$(MAKE) --no-print-directory engine-regfile-vias
	$(ENGINE_ECO_ORFS) do-6_final.sdc do-6_report do-gds

# The via stage alone, on the ECO stage's database
engine-regfile-vias:
	mkdir -p $(dir $(ENGINE_VIAS_LOG))
	ECO_VIAS_DB=$(abspath $(ENGINE_ECO)/6_1_fill.odb) openroad -exit -no_init -no_splash \
	  flow/bcjr_engine/regfile_vias.tcl > $(ENGINE_VIAS_LOG) 2>&1 || { cat $(ENGINE_VIAS_LOG); exit 1; }
	grep FLW-09 $(ENGINE_VIAS_LOG)

# Views for the top from the repaired database, one corner a session. With
# several corners loaded, every view takes the slow clock-to-output and the
# top would read hold from the wrong delays. Each input pin then takes its
# group's stated edge as a limit, which the top's repair meets.
ENGINE_VIEW_LIMITS = tclsh flow/bcjr_engine/view_limits.tcl flow/bcjr_engine/sdc/budgets.tcl

engine-abstract: engine-eco
	$(MAKE) --no-print-directory $(ENGINE_ECO)/bcjr_engine_typ.lib

$(ENGINE_ECO)/bcjr_engine_typ.lib: $(ENGINE_ECO)/6_final.gds flow/bcjr_engine/view_limits.tcl flow/bcjr_engine/sdc/budgets.tcl \
                                    flow/bcjr_engine/clock_mean.tcl
	for corner in slow typ fast; do \
	  $(ENGINE_ECO_ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	  $(ENGINE_VIEW_LIMITS) $(ENGINE_ECO)/bcjr_engine_$$corner.lib || exit 1; \
	done
	$(ENGINE_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/bcjr_engine/clock_mean.tcl) RUN_LOG_NAME_STEM=7_clock_mean CORNERS=slow

# The committed copy of the views (views/bcjr_engine), which the top's flow
# reads: engine-views copies the partition's build into it, keeping each
# file's date, and engine-views-check fails unless each committed file
# equals the build's byte for byte.
ENGINE_VIEW_FILES = bcjr_engine.lef bcjr_engine_slow.lib bcjr_engine_typ.lib bcjr_engine_fast.lib \
                    bcjr_engine_clock_slow.txt
ENGINE_VIEWS_DIR ?= views/bcjr_engine

engine-views: engine-abstract
	mkdir -p $(ENGINE_VIEWS_DIR)
	for f in $(ENGINE_VIEW_FILES); do cp -p $(ENGINE_ECO)/$$f $(ENGINE_VIEWS_DIR)/$$f || exit 1; done

engine-views-check:
	@status=0; \
	for f in $(ENGINE_VIEW_FILES); do \
	  if cmp -s $(ENGINE_ECO)/$$f $(ENGINE_VIEWS_DIR)/$$f; then echo "views: $$f equal"; \
	  else echo "views: $$f differs from the partition's build, or is missing"; status=1; fi; \
	done; \
	test $$status = 0 && echo "CHECK engine_views PASS" || { echo "CHECK engine_views FAIL"; exit 1; }

# Views for the top's early checks in CI, from the placed database. Their
# clock-tree paths hold the unbuffered clock net (about 7 ns), so they are
# dropped and the top sees the partition's registers on an ideal clock.
engine-abstract-early: engine-place
	for corner in slow typ fast; do \
	  $(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner || exit 1; \
	  tclsh flow/ilvaite_bcjr/ideal_views.tcl $(ENGINE_RESULTS)/bcjr_engine_$$corner.lib $(ENGINE_RESULTS)/bcjr_engine_$$corner.ideal || exit 1; \
	  mv $(ENGINE_RESULTS)/bcjr_engine_$$corner.ideal $(ENGINE_RESULTS)/bcjr_engine_$$corner.lib; \
	  $(ENGINE_VIEW_LIMITS) $(ENGINE_RESULTS)/bcjr_engine_$$corner.lib || exit 1; \
	done

engine-check: engine-place
	ENGINE_ODB=$(abspath $(ENGINE_RESULTS)/3_place.odb) \
	ENGINE_CONFIG=$(abspath flow/bcjr_engine/config.mk) \
	ENGINE_DONT_USE='$(ENGINE_DONT_USE)' \
	openroad -exit -no_init -no_splash flow/check_floorplan.tcl

engine-clean:
	rm -rf $(ENGINE_WORK)/results $(ENGINE_WORK)/logs $(ENGINE_WORK)/reports $(ENGINE_WORK)/objects

engine-place-report: engine-place
	$(ENGINE_ORFS) DONT_USE_CELLS='$(ENGINE_DONT_USE)' run \
	  RUN_SCRIPT=$(abspath flow/bcjr_engine/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report
