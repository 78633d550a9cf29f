# ============================================================================
# config.mk : bcjr_engine partition settings for ORFS
# ============================================================================

BLOCK_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR      := $(abspath $(BLOCK_DIR)/../..)

export DESIGN_NAME      = bcjr_engine
export DESIGN_NICKNAME  = bcjr_engine
export PLATFORM         = asap7
export BLOCK_DIR
export FLOW_COMMON      = $(REPO_DIR)/flow/common

# ----------------------------------------------------------------------------
# Sources and macros
# ----------------------------------------------------------------------------
ENGINE_RTL ?= $(sort $(wildcard $(REPO_DIR)/rtl/engine/*.sv))

export VERILOG_FILES = $(REPO_DIR)/rtl/common/clock_gate.sv \
                       $(REPO_DIR)/rtl/common/sync_2ff.sv \
                       $(ENGINE_RTL)

REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(REGFILE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FILE       = $(BLOCK_DIR)/sdc/flow.sdc
export BLOCK_SDC_FILE = $(BLOCK_DIR)/sdc/flow.sdc

# ----------------------------------------------------------------------------
# Corners and threshold voltages
# ----------------------------------------------------------------------------
# Synthesis maps at SS. Repair sees SS and FF together, each with the
# register file's only (typical) view.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(REGFILE_LIB)

# LVT first gives the flops and clock buffers. RVT is loaded for the clock
# gate that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc

# An empty adder map keeps the recursion's adders out of full-adder chains,
# so they map to the Kogge-Stone carry network instead.
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Derivation in floorplan.tcl
export DIE_AREA  = 0 0 137.592 105.840
export CORE_AREA = 1.080 1.080 136.512 104.760

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO  = 2.16 2.16

export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macro_place.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.62
export PRE_IO_PLACEMENT_TCL          = $(BLOCK_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/scan.tcl
export PRE_RESIZE_TCL                = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL         = $(BLOCK_DIR)/place_repair.tcl

export TNS_END_PERCENT   = 100
export HOLD_SLACK_MARGIN = 10

# Slew and load repair aims 20% inside the Liberty limits. Detailed routing
# adds enough capacitance to push nets repaired at the limit over it (77
# pins over 320 ps at SS in the first routed run).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_pre.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The register files' clock pins leave the net for the build and join the
# nearest leaf afterwards (cts_pre.tcl, cts.tcl). LVT buffers only, so that
# the tree's delay tracks the registers' and the SLVT share stays with logic.
export PRE_CTS_TCL            = $(BLOCK_DIR)/cts_pre.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_DIR)/cts.tcl
