# ==============================================================================
# top.mk : ilvaite_bcjr top-level targets
# ==============================================================================

TOP_WORK    ?= build/flow/ilvaite_bcjr
TOP_CORES   ?= 8
TOP_RESULTS  = $(TOP_WORK)/results/asap7/ilvaite_bcjr/base
TOP_ECO      = $(TOP_WORK)/results/asap7/ilvaite_bcjr/eco
# The partition's views for the top's flow: the committed copy of the views
# that make engine-abstract writes (views/bcjr_engine, make engine-views),
# so that the top's flow can start beside the partition's. make
# engine-views-check compares the copy with the partition's build.
TOP_ENGINE  ?= views/bcjr_engine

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
               ENGINE_GDS=$(abspath $(TOP_ENGINE_GDS)) \
               MACRO_PORTS=$(abspath $(TOP_WORK)/macro_ports.v)

.PHONY: top-synth top-floorplan top-bumps top-ir-estimate top-place top-place-report top-cts top-grt top-detours top-route top-final top-stream top-eco top-eco2 top-eco3 top-eco4 top-clean

# Port-only declarations of the macros for synthesis. The partition enters
# as the committed copy of its views (TOP_ENGINE), or as its abstract from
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

# Static drop estimate of the floorplan's grid at stated powers of a
# partition, a frame-buffer SRAM and the top's own cells (run G1). It
# chooses a grid before placement; sign-off's figures are the ones that count.
TOP_IR_POWERS ?= ENGINE_MW=55 RAM_MW=8 CELLS_MW=40

top-ir-estimate: top-floorplan
	for net in VDD VSS; do \
	  $(TOP_IR_POWERS) NET=$$net DB=$(abspath $(TOP_RESULTS)/2_floorplan.odb) BUMPS=flow/ilvaite_bcjr/bumps.csv \
	  OUT=$(abspath $(TOP_WORK))/ir_estimate_$$net.csv \
	  openroad -exit -no_init -no_splash -threads $(TOP_CORES) flow/ilvaite_bcjr/ir_estimate.tcl || exit 1; \
	done

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) route

# Nets of two or three pins whose global route runs far beyond their pins
# (flow/common/report_detours.tcl): a report that judges a global route
# before detailed routing, written to the top's reports
TOP_DETOURS = $(TOP_WORK)/reports/asap7/ilvaite_bcjr/base/5_1_grt_detours.txt

top-detours: top-grt
	mkdir -p $(dir $(TOP_DETOURS))
	DETOUR_DB=$(abspath $(TOP_RESULTS)/5_1_grt.odb) openroad -exit -no_init -no_splash \
	  flow/common/report_detours.tcl > $(TOP_DETOURS) 2>&1 || { cat $(TOP_DETOURS); exit 1; }
	cat $(TOP_DETOURS)

# The partition's GDS enters the top's stream with its via cells named its
# own (flow/common/gds_prefix_vias.py): the flow merges GDS files by cell
# name, and the two levels' grids make vias of one name and different pads.
TOP_ENGINE_GDS = $(TOP_WORK)/bcjr_engine_stream.gds

$(TOP_ENGINE_GDS): $(ENGINE_ECO)/6_final.gds flow/common/gds_prefix_vias.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/common/gds_prefix_vias.py $< bcjr_engine $@

top-final: top-route $(TOP_ENGINE_GDS)
	$(TOP_ORFS) finish

# Streams the listed variants' GDS again from their databases, in order
# (each ECO round's GDS is newer than the one it starts from)
TOP_STREAM_VARIANTS ?= base eco eco2

top-stream: $(TOP_ENGINE_GDS)
	for variant in $(TOP_STREAM_VARIANTS); do \
	  $(TOP_ORFS) FLOW_VARIANT=$$variant do-gds || exit 1; \
	done

# Hold repair on the routed database, as the variant eco
#
# The register moves come first (ECO_CLOCK_LEAVES). Hold is repaired to
# 12 ps, which covers the 6.5 ps by which run C2's sign-off read hold below
# this stage. New cells keep one free site on each side, since a cell
# abutting a pin left it without an access point (DRT-1231, runs T3 and T5).
# A slew repair of the partitions' inputs here (ECO_REPAIR = slew_hold, run
# R1) split their long nets with no wire in its analysis and left -97 ps of
# setup, and the same limit in the flow (run R2) led to 1,296 hold buffers at
# global routing and congestion. The partitions' inputs keep their edges.
# The rounds read the flow's SDC again on their own parasitics
# (ECO_SDC_FILE), so that the port budgets count from the register nearest
# the mean clock arrival of this layout, as sign-off's do. 6_final.sdc holds
# the references that the tree stage chose on placement estimates. Run
# S11d's third round read that file and saw none of the -8.7 ps that
# sign-off read on ext_ready's paths.
TOP_SDC             = flow/ilvaite_bcjr/sdc/flow.sdc
TOP_ECO_REPAIR      ?= hold
TOP_ECO_HOLD_MARGIN ?= 12

top-eco: top-final
	$(MAKE) --no-print-directory $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_final.gds: $(TOP_RESULTS)/6_final.odb flow/common/eco.tcl
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO)/5_route.sdc
	rm -f $(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco ECO_SOURCE=$(abspath $(TOP_RESULTS)) ECO_SETUP_MARGIN=10 ECO_PADDING=1 \
	  ECO_SDC_FILE=$(abspath $(TOP_SDC)) ECO_CLOCK_LEAVES=1 ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	test -f $(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# A further ECO round on sign-off's extraction of an earlier round's layout:
# $(call signoff_eco_round,FROM,TO,PARASITICS_OUT,CORNER,ECO_SETTINGS) writes
# the variant TO from the variant FROM, with signoff's CORNER extraction of
# FROM as the parasitics of every net that the round does not touch.
TOP_VARIANTS = $(TOP_WORK)/results/asap7/ilvaite_bcjr

define signoff_eco_round
	signoff run signoff/ilvaite_bcjr.toml --only parasitics -D layout=$(1) --out $(3)
	mkdir -p $(TOP_VARIANTS)/$(2)/source
	cp $(TOP_VARIANTS)/$(1)/6_final.odb $(TOP_VARIANTS)/$(1)/6_final.sdc $(TOP_VARIANTS)/$(2)/source/
	cp $(3)/parasitics/$(4).spef $(TOP_VARIANTS)/$(2)/source/6_final.spef
	cp $(3)/parasitics/SS.spef $(TOP_VARIANTS)/$(2)/source/6_final_slow.spef
	cp $(3)/parasitics/FF.spef $(TOP_VARIANTS)/$(2)/source/6_final_fast.spef
	cp $(TOP_VARIANTS)/$(1)/5_route.sdc $(TOP_VARIANTS)/$(2)/5_route.sdc
	rm -f $(TOP_VARIANTS)/$(2)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=$(2) ECO_SOURCE=$(abspath $(TOP_VARIANTS)/$(2)/source) ECO_SETUP_MARGIN=10 ECO_PADDING=1 \
	  ECO_SDC_FILE=$(abspath $(TOP_SDC)) ECO_CLOCK_LEAVES=0 ECO_HOLD_MARGIN=5 $(5) \
	  run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	test -f $(TOP_VARIANTS)/$(2)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report do-gds
endef

# Second hold round on sign-off's own parasitics, as the variant eco2
#
# Sign-off extracts with its own via resistances, so it clocked three scan
# inputs of run R1 late enough to miss hold at FF by 2.5 ps where the first
# round read more than its 12 ps margin. This round reads sign-off's
# extraction of the first round's layout.
#
# The same round upsizes the clock buffers that feed only port registers
# later than TOP_ECO_PORT_CLOCKS ps after their clock's mean at SS, on
# sign-off's SS extraction (eco.tcl, upsize_late_port_clocks): run S11d's
# routed layout put eight of u_fir_i's 60 to 70 ps late against 58.8.
#
# It repairs slew and load to the Liberty limits first (slew_hold), on
# sign-off's extraction: global routing can take a long net from the strip
# west of the partitions round by the north strip, and repair_design sizes
# its fix on a pin-to-pin estimate that does not see the detour.
TOP_ECO_PORT_CLOCKS ?= 40
TOP_ECO2_REPAIR     ?= slew_hold
TOP_ECO2        = $(TOP_WORK)/results/asap7/ilvaite_bcjr/eco2
TOP_ECO2_SPEF   = build/signoff/ilvaite_bcjr-eco-parasitics

top-eco2: top-eco
	$(MAKE) --no-print-directory $(TOP_ECO2)/6_final.gds

$(TOP_ECO2)/6_final.gds: $(TOP_ECO)/6_final.gds
	$(call signoff_eco_round,eco,eco2,$(TOP_ECO2_SPEF),FF,ECO_REPAIR=$(TOP_ECO2_REPAIR) ECO_PORT_CLOCKS=$(TOP_ECO_PORT_CLOCKS))

# Listed edits on the paths into partition inputs that flat timing
# missed, as the variant eco3
#
# The partitions' timing views give each input one setup figure, so slow
# edges from long top wires, and the delay they cause in a partition's
# first cells, are seen only by the flat check (checks/flat_timing.tcl). It
# missed setup at SS on four partition inputs of the second round's layout
# (run R1). flow/ilvaite_bcjr/eco3_edits.txt lists a stronger driver and a
# repeater for each of two config nets, and a buffer of its own for each
# partition's mbist_mode, read from that check's paths; the stage applies
# them on sign-off's parasitics of the second round's layout and reroutes
# the touched nets. The three attempts before (a slew repair in the ECO
# stage, on extracted and on estimated parasitics, and a slew limit in the
# flow) are recorded in runs/release.rst.
TOP_ECO3        = $(TOP_WORK)/results/asap7/ilvaite_bcjr/eco3
TOP_ECO3_SPEF   = build/signoff/ilvaite_bcjr-eco2-parasitics

top-eco3: top-eco2
	$(MAKE) --no-print-directory $(TOP_ECO3)/6_final.gds

$(TOP_ECO3)/6_final.gds: $(TOP_ECO2)/6_final.gds flow/ilvaite_bcjr/eco3_edits.txt
	$(call signoff_eco_round,eco2,eco3,$(TOP_ECO3_SPEF),SS,ECO_REPAIR=edits ECO_EDITS=$(abspath flow/ilvaite_bcjr/eco3_edits.txt))

# Listed edits on the second round's layout, then a hold repair, as the
# variant eco4
#
# Sign-off of the second round's layout fails on four long nets that
# global routing takes round the north strip (edges up to 871 ps against
# 320), three partition scan inputs (up to
# 159 ps against 150), three late port registers of clk_core (port skew
# 67.3 ps against 58.8) and one scan path (hold -0.02 ps at TT).
# flow/ilvaite_bcjr/eco4_edits.txt lists a repair for each, read from that
# sign-off's paths; the round applies them on sign-off's extraction of the
# second round's layout, repairs the hold that they cost (ECO_REPAIR =
# edits_hold, to the second round's 5 ps) and reroutes the touched nets.
TOP_ECO4        = $(TOP_WORK)/results/asap7/ilvaite_bcjr/eco4
TOP_ECO4_SPEF   = build/signoff/ilvaite_bcjr-eco2-parasitics

top-eco4: top-eco2
	$(MAKE) --no-print-directory $(TOP_ECO4)/6_final.gds

$(TOP_ECO4)/6_final.gds: $(TOP_ECO2)/6_final.gds flow/ilvaite_bcjr/eco4_edits.txt
	$(call signoff_eco_round,eco2,eco4,$(TOP_ECO4_SPEF),SS,ECO_REPAIR=edits_hold ECO_EDITS=$(abspath flow/ilvaite_bcjr/eco4_edits.txt))

top-place-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/ilvaite_bcjr/report_place.tcl) \
	  RUN_LOG_NAME_STEM=3_place_report

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
