# ============================================================================
# handoff.mk : views, reports and maps for chip integration
# ============================================================================

HANDOFF          = build/handoff
HANDOFF_ENGINE   = $(HANDOFF)/bcjr_engine
HANDOFF_TOP      = $(HANDOFF)/ilvaite_bcjr
HANDOFF_TIMING   = $(HANDOFF)/timing
HANDOFF_RUN     ?= $$(git rev-parse --short HEAD)
HANDOFF_CORNERS  = slow:SS typ:TT fast:FF

.PHONY: handoff handoff-views handoff-files handoff-timing handoff-summary handoff-maps handoff-pictures pictures

handoff: handoff-files handoff-timing handoff-summary handoff-maps handoff-pictures

# ----------------------------------------------------------------------------
# Liberty and LEF, one corner a session
# ----------------------------------------------------------------------------
# The top's views read the partition's hand-off views, so that neither
# level counts a port's driving cell into its arcs.
handoff-views: engine-eco top-$(TOP_LAYOUT)
	rm -rf $(HANDOFF_ENGINE) $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_ENGINE) $(HANDOFF_TOP)
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair##*:}; \
	  $(ENGINE_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/handoff/views.tcl) \
	    RUN_LOG_NAME_STEM=7_handoff_views_$$name CORNERS=$$corner VIEW_CORNER=$$name \
	    HANDOFF_DIR=$(abspath $(HANDOFF_ENGINE)) WRITE_LEF=$$([ $$name = TT ] && echo 1 || echo 0) \
	    SUPPLY_PIN_LAYERS= || exit 1; \
	  $(ENGINE_VIEW_LIMITS) $(HANDOFF_ENGINE)/bcjr_engine_$$name.lib || exit 1; \
	done
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair##*:}; \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_LAYOUT) run RUN_SCRIPT=$(abspath flow/handoff/views.tcl) \
	    RUN_LOG_NAME_STEM=7_handoff_views_$$name CORNERS=$$corner VIEW_CORNER=$$name \
	    ENGINE_LIB_SLOW=$(abspath $(HANDOFF_ENGINE))/bcjr_engine_SS.lib \
	    ENGINE_LIB_TYP=$(abspath $(HANDOFF_ENGINE))/bcjr_engine_TT.lib \
	    ENGINE_LIB_FAST=$(abspath $(HANDOFF_ENGINE))/bcjr_engine_FF.lib \
	    HANDOFF_DIR=$(abspath $(HANDOFF_TOP)) WRITE_LEF=$$([ $$name = TT ] && echo 1 || echo 0) \
	    SUPPLY_PIN_LAYERS=M8 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Layouts, netlists, parasitics and the bump map
# ----------------------------------------------------------------------------
# The kit's extraction rules hold one RC corner, so every corner's SPEF is
# the same extraction.
handoff-files: handoff-views
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF_TOP)/ilvaite_bcjr.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF_TOP)/ilvaite_bcjr.v
	cp $(ENGINE_ECO)/6_final.gds $(HANDOFF_ENGINE)/bcjr_engine.gds
	cp $(ENGINE_ECO)/6_final.v $(HANDOFF_ENGINE)/bcjr_engine.v
	for name in SS TT FF; do \
	  cp $(TOP_FINAL)/6_final.spef $(HANDOFF_TOP)/ilvaite_bcjr_$$name.spef; \
	  cp $(ENGINE_ECO)/6_final.spef $(HANDOFF_ENGINE)/bcjr_engine_$$name.spef; \
	done
	cp flow/ilvaite_bcjr/bumps.csv $(HANDOFF)/ilvaite_bcjr_bumps.csv
	$(PYTHON_EXE) flow/handoff/gds_cells.py $(HANDOFF_TOP)/ilvaite_bcjr.gds ilvaite_bcjr \
	  --instances bcjr_engine=4 fakeram7_256x256=4 --empty fakeram7_256x256 fakeregfile_128x64

# ----------------------------------------------------------------------------
# Timing reports, every mode at every corner of both levels
# ----------------------------------------------------------------------------
HANDOFF_SESSIONS = $(foreach level,bcjr_engine ilvaite_bcjr,$(foreach name,SS TT FF,$(HANDOFF_TIMING)/$(level)/$(name)/done))

# Each session writes its modes' constraints as one stand-alone SDC. They
# differ by corner only in the register that stands for the mean clock
# arrival of the port budgets.
handoff-timing: handoff-files
	rm -rf $(HANDOFF_TIMING)
	$(MAKE) --no-print-directory -j 3 $(HANDOFF_SESSIONS)
	for level in bcjr_engine ilvaite_bcjr; do \
	  mkdir -p $(HANDOFF)/$$level/sdc; \
	  for name in SS TT FF; do for mode in func shift bist; do \
	    cp $(HANDOFF_TIMING)/$$level/$$name/$$mode/$$mode.sdc $(HANDOFF)/$$level/sdc/$${level}_$${mode}_$$name.sdc || exit 1; \
	  done; done; \
	done

$(HANDOFF_TIMING)/bcjr_engine/%/done:
	mkdir -p $(@D)
	LEVEL=bcjr_engine CORNER=$* OUT=$(abspath $(@D)) \
	NETLIST=$(abspath $(HANDOFF_ENGINE))/bcjr_engine.v SPEF=$(abspath $(HANDOFF_ENGINE))/bcjr_engine_$*.spef \
	  sta -no_init -no_splash -threads 4 -exit flow/handoff/timing.tcl > $(@D)/sta.log 2>&1 || (tail -5 $(@D)/sta.log; exit 1)
	touch $@

$(HANDOFF_TIMING)/ilvaite_bcjr/%/done:
	mkdir -p $(@D)
	LEVEL=ilvaite_bcjr CORNER=$* OUT=$(abspath $(@D)) \
	NETLIST=$(abspath $(HANDOFF_TOP))/ilvaite_bcjr.v SPEF=$(abspath $(HANDOFF_TOP))/ilvaite_bcjr_$*.spef \
	ENGINE_LIB=$(abspath $(HANDOFF_ENGINE))/bcjr_engine_$*.lib \
	  sta -no_init -no_splash -threads 4 -exit flow/handoff/timing.tcl > $(@D)/sta.log 2>&1 || (tail -5 $(@D)/sta.log; exit 1)
	touch $@

# ----------------------------------------------------------------------------
# Summary tables
# ----------------------------------------------------------------------------
# The flat figures are those of the own check (make checks) on the
# sign-off runs of the same layouts.
handoff-summary: handoff-timing
	python3 flow/handoff/summary.py --timing $(HANDOFF_TIMING) --flat $(CHECKS_WORK) \
	  --run "$(HANDOFF_RUN)" --commit $$(git rev-parse --short HEAD) --out $(HANDOFF)/timing_summary.rst
	python3 flow/handoff/power_table.py --engine $(ENGINE_SIGNOFF) --top $(TOP_SIGNOFF) \
	  --run "$(HANDOFF_RUN)" --out $(HANDOFF)/power_summary.rst

# ----------------------------------------------------------------------------
# Power and drop maps of the heaviest workload
# ----------------------------------------------------------------------------
handoff-maps:
	mkdir -p $(HANDOFF)/maps
	python3 flow/common/power_maps.py --out $(ENGINE_SIGNOFF) --name bcjr_engine \
	  --dest $(HANDOFF)/maps --label "run $(HANDOFF_RUN)"
	python3 flow/common/power_maps.py --out $(TOP_SIGNOFF) --name ilvaite_bcjr \
	  --dest $(HANDOFF)/maps --label "run $(HANDOFF_RUN)" --lef $(abspath $(HANDOFF_ENGINE))/bcjr_engine.lef

# Layout pictures from the final reports of ORFS
ENGINE_REPORTS = $(ENGINE_WORK)/reports/asap7/bcjr_engine/eco
TOP_REPORTS    = $(TOP_WORK)/reports/asap7/ilvaite_bcjr/$(TOP_LAYOUT)

handoff-pictures:
	mkdir -p $(HANDOFF)/maps
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/handoff/scale_picture.py \
	  -rd source=$(ENGINE_REPORTS)/final_routing.webp.png -rd target=$(HANDOFF)/maps/bcjr_engine_layout.png
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/handoff/scale_picture.py \
	  -rd source=$(TOP_REPORTS)/final_routing.webp.png -rd target=$(HANDOFF)/maps/ilvaite_bcjr_layout.png

# The committed pictures of doc/img
pictures: handoff-maps handoff-pictures
	cp $(HANDOFF)/maps/* doc/img/
