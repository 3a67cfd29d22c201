# psp_slice: one receive slice, hardened once and placed four times by the top

export PLATFORM    = asap7
export DESIGN_NAME = psp_slice

export PSP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS  = $(PSP_ROOT)/flow/scripts

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PSP_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PSP_ROOT)/rtl/slice/*.sv))
export PSP_SDC_FILE  = $(PSP_ROOT)/constraints/psp_slice.sdc
export SDC_FILE     ?= $(PSP_ROOT)/constraints/psp_slice.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Libraries and corners
# The first Vt named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the timing view that the top's power analysis reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth_psp.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
# Clock gates in every unit but the miss tracker, whose enables come from the tag SRAMs' reads
# and compares and missed a gate's setup by 335 ps (run r4). Each gate is cloned by placement
# before the tree, so a copy drives one local cluster (flow/scripts/clock_tree.tcl). The units
# below the size threshold (input stage, header check, hash, hold buffer) are part of psp_slice.
export SYNTH_GATED_MODULES     = psp_slice psp_hdr_extract psp_key_cache psp_pkt_queue psp_realign \
                                 psp_desc_build

# Floorplan
# The core holds the cells (with their placement padding) and the SRAMs at 48%,
# at 1.5:1, in whole multiples of 2.16 um high (rows and M4 tracks) and
# 0.432 um wide (sites and M5 tracks). SLICE_CELL_AREA is the placed cell area
# with padding of run r7, 11,076 um2, once the lookup side lost its clock gates;
# the 8,300 um2 of the first full synthesis left r7 at 53% and its global route
# detoured. The SRAM area is that of the twelve 256x128 and two 256x34 LEF
# outlines.
export SLICE_CELL_AREA   ?= 11100
export SLICE_SRAM_AREA   := $(shell python3 -c 'print(12 * 16.72 * 84.0 + 2 * 8.93 * 42.0)')
export SLICE_UTILIZATION  = 0.48
export SLICE_ASPECT       = 1.5
export SLICE_MARGIN       = 2.16
SLICE_CORE_WIDTH  := $(shell python3 -c 'import math; a = ($(SLICE_CELL_AREA) + $(SLICE_SRAM_AREA)) / $(SLICE_UTILIZATION); print(round(round(math.sqrt(a * $(SLICE_ASPECT)) / 0.432) * 0.432, 3))')
SLICE_CORE_HEIGHT := $(shell python3 -c 'a = ($(SLICE_CELL_AREA) + $(SLICE_SRAM_AREA)) / $(SLICE_UTILIZATION); print(round(round(a / $(SLICE_CORE_WIDTH) / 2.16) * 2.16, 3))')
export CORE_AREA := $(SLICE_MARGIN) $(SLICE_MARGIN) \
                   $(shell python3 -c 'print(round($(SLICE_MARGIN) + $(SLICE_CORE_WIDTH), 3), round($(SLICE_MARGIN) + $(SLICE_CORE_HEIGHT), 3))')
export DIE_AREA  := 0 0 \
                   $(shell python3 -c 'print(round(2 * $(SLICE_MARGIN) + $(SLICE_CORE_WIDTH), 3), round(2 * $(SLICE_MARGIN) + $(SLICE_CORE_HEIGHT), 3))')

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan_slice.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_slice.tcl

# Manufacturability rules
export MFG_RESERVED_LAYER = M6
export MFG_CLOCK_LAYERS   = M5-M6
export MFG_SIGNAL_LAYERS  = M2-M6
export MFG_PADDING_PINS   = 5

# Scan
export POST_FLOORPLAN_TCL            = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS                   = 8
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24

# Placement
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/mfg_rules.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/mfg_rules.tcl
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1

# Clock tree and routing
export PRE_CTS_TCL          = $(FLOW_SCRIPTS)/cts_pre.tcl
# The tree is built by flow/scripts/clock_tree.tcl from the sinks up: local clusters, clock gates
# cloned per cluster, four branch levels, balanced at the slow corner. The stock builder's tree
# spread the registers from 266 to 646 ps (run r8) against 350 ps.
export CLOCK_TREE_PORT      = core_clk
# A repeater every 40 um on the trunk's wires above the first branch level (r9's trials at global
# route: median arrival 510 to 364 ps, spread 209 to 112 ps).
export CLOCK_TREE_REPEAT_UM = 40
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export MIN_CLK_ROUTING_LAYER = M5

# Timing repair after the tree, once the port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# ECO on the routed database (flow/scripts/eco.tcl), written as the variant ECO_VARIANT
# scan_out[2] met its chain's last flop with no buffer between (run r8): the stitching comes
# after the flow buffers its ports.
export ECO_VARIANT       = eco
export ECO_BUFFER_PORTS  = scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] \
                           scan_out[6] scan_out[7]
export ECO_PORT_BUFFER   = BUFx4_ASAP7_75t_L
export ECO_SLEW_MARGIN   = 10
export ECO_CAP_MARGIN    = 10
export ECO_SETUP_MARGIN  = 0
