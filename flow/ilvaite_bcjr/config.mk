# ==============================================================================
# config.mk : ilvaite_bcjr top-level settings for ORFS
# ==============================================================================

TOP_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(TOP_DIR)/../..)

export DESIGN_NAME     = ilvaite_bcjr
export DESIGN_NICKNAME = ilvaite_bcjr
export PLATFORM        = asap7
export TOP_DIR
export FLOW_COMMON     = $(REPO_DIR)/flow/common

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The partition and the SRAM are hardened macros. Slang would carry the
# partition's STATES parameter onto its instances, which a Liberty cell
# cannot take, so synthesis reads port-only declarations written from the
# macros' Liberty (top.mk) in place of their RTL and models. The top reads
# the partition's package for its latency constants.
TOP_RTL     ?= $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
MACRO_PORTS ?= $(REPO_DIR)/build/flow/ilvaite_bcjr/macro_ports.v

export VERILOG_FILES = $(REPO_DIR)/rtl/engine/bcjr_pkg.sv \
                       $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                       $(MACRO_PORTS) \
                       $(TOP_RTL)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
ENGINE_VIEWS    ?= $(REPO_DIR)/build/flow/bcjr_engine/results/asap7/bcjr_engine/base
ENGINE_LEF      ?= $(ENGINE_VIEWS)/bcjr_engine.lef
ENGINE_LIB_SLOW ?= $(ENGINE_VIEWS)/bcjr_engine_slow.lib
ENGINE_LIB_TYP  ?= $(ENGINE_VIEWS)/bcjr_engine_typ.lib
ENGINE_LIB_FAST ?= $(ENGINE_VIEWS)/bcjr_engine_fast.lib

FRAME_RAM_LEF    = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
FRAME_RAM_LIB    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

ENGINE_GDS      ?= $(ENGINE_VIEWS)/6_final.gds

# Mean register clock arrival behind the partition pin, at SS (clock_mean.tcl)
export ENGINE_CLOCK_MEAN ?= $(ENGINE_VIEWS)/bcjr_engine_clock_slow.txt

export ADDITIONAL_LEFS = $(FRAME_RAM_LEF) $(ENGINE_LEF)
export ADDITIONAL_GDS  = $(ENGINE_GDS)
export ADDITIONAL_LIBS = $(FRAME_RAM_LIB) $(ENGINE_LIB_TYP)
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC sources its parts by paths from the repository's root, so ORFS
# runs from there (top.mk).
export SDC_FILE      = $(TOP_DIR)/sdc/flow.sdc
export TOP_SDC_FILE  = $(TOP_DIR)/sdc/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ------------------------------------------------------------------------------
# Corners and threshold voltages
# ------------------------------------------------------------------------------
# Synthesis maps at SS. Repair sees SS and FF together. The SRAM has one
# (typical) view, used at every corner.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FRAME_RAM_LIB) $(ENGINE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FRAME_RAM_LIB) $(ENGINE_LIB_FAST)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(FRAME_RAM_LIB) $(ENGINE_LIB_TYP)

# LVT first gives the flops and clock buffers. RVT holds the port driving
# cell of the SDC and the clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 1.6:1 outline for 137.592 x 105.84 um partitions (floorplan.tcl)
export DIE_AREA  = 0 0 393.984 246.24
export CORE_AREA = 1.08 1.08 392.904 245.16

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO  = 2.16 2.16

export POST_FLOORPLAN_TCL  = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_DIR)/pass_through.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan.tcl
export PRE_IO_PLACEMENT_TCL          = $(TOP_DIR)/pins.tcl

# Repair drops buffers along a net's route, over the partitions and SRAMs
# too. The legalizer may move a cell up to half a partition's width to
# reach the nearest channel. The hooks legalize with the same limit, under
# a name that ORFS does not clear after placement.
export TOP_LEGALIZE                  = -max_displacement {75 60}
export DETAIL_PLACEMENT_ARGS         = $(TOP_LEGALIZE)
export POST_DETAIL_PLACE_TCL         = $(TOP_DIR)/place.tcl

export TNS_END_PERCENT   = 100

# Setup repair may not remove buffers. The partitions' views give an input
# one setup figure over a table of edges that ends well below a long
# unbuffered wire's, so removing the buffers on rst_core_n looked 73 ps
# faster to the repair at global route of run N1's third top pass and left
# 800 ps edges at three partitions and -63 ps at u_engine1's clock gate in
# the flat check.
export SKIP_BUFFER_REMOVAL = 1

# A margin of 10 ps left 6 scan-path endpoints 3.5 ps short at FF after
# routing (run T4).
export HOLD_SLACK_MARGIN = 15

# Slew and load repair aims inside the Liberty limits, so that nets
# repaired at global route stay within them after detailed routing. At 20%
# the pass-through nets over the east partitions came out up to 18% over
# the slew limit (run T4).
export SLEW_MARGIN = 40
export CAP_MARGIN  = 20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The SRAMs' clock pins leave the net for the build and join the nearest
# leaf afterwards (cts_pre.tcl, cts.tcl). The partitions stay on the net,
# and their views' clock-tree paths set how early each is clocked.
export PRE_CTS_TCL            = $(TOP_DIR)/cts_pre.tcl

# After the build, the wires above clk_core's port registers are split
# along the channels into pieces of at most CLOCK_WIRE_SPLIT um
# (flow/common/clock_channels.tcl), on a grid with each macro and its row
# halo blocked; the partitions' clock taps reach their pin buffers in
# pieces of at most 40 um (flow/common/clock_tree.tcl). Port registers are
# then brought within PORT_CLOCK_MARGIN ps after the mean at SS, against the
# sign-off bar of 58.8 ps: in run R12 they drifted 67 ps later from the
# placement estimate to the routed layout.
export CLOCK_WIRE_SPLIT   = 60
export CLOCK_CHANNEL_HALO = $(MACRO_ROWS_HALO_X)
export PORT_CLOCK_MARGIN  = 20
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_DIR)/cts.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report_pre.tcl
