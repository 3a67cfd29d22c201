# psp_top: the key derivation unit and the four slices, placed as the slice's abstract

export PLATFORM    = asap7
export DESIGN_NAME = psp_top

export PSP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS  = $(PSP_ROOT)/flow/scripts

# Sources and constraints
# psp_slice comes from its Liberty view in ADDITIONAL_LIBS. Its RTL is left
# out, since slang elaborates a black box's body too, and the slice's SRAMs
# have no view at this level.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PSP_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PSP_ROOT)/rtl/top/*.sv))
export SDC_FILE     ?= $(PSP_ROOT)/constraints/psp_top.sdc
export PSP_SDC_FILE  = $(SDC_FILE)

# Slice abstract, one Liberty view a corner
SLICE_VIEWS          ?= $(PSP_ROOT)/build/psp_slice/views
export SLICE_LEF      ?= $(SLICE_VIEWS)/psp_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/psp_slice_slow.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEWS)/psp_slice_fast.lib
export ADDITIONAL_GDS  = $(PSP_ROOT)/build/psp_slice/results/asap7/psp_slice/eco/6_final.gds

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(SLICE_SLOW_LIB)

# Libraries and corners
# The first Vt named gives the flops and clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(SLICE_FAST_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc_top.tcl

# Synthesis
export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth_psp.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
# Clock gates in every unit. Under the stock tree, gates in every unit took hold repair to its
# buffer limit (8,314 buffers, run t3), and the event counters' gated branches came 585 ps after
# the other registers (run t6), so t7 to t16 had none. The top's core clock now has the slice's
# own tree, which clones each gate once for each local cluster of its registers and balances the
# gated leaves with the others (flow/scripts/clock_tree.tcl).
export SYNTH_GATED_MODULES     = psp_top psp_kdf psp_key_manager psp_counters

# Floorplan
# South to north: u_slice0, a channel, u_slice1, the logic band, u_slice2,
# a channel, u_slice3, and a strip for the APB port buffers under the north
# edge. The band holds the top's cells and SRAMs at TOP_UTILIZATION over its
# full width, in whole rows of 2.16 um. TOP_CELL_AREA is the top's cell area
# with padding once scan is in (3,187 um2 at global placement in run t5)
# and the clock tree and repair on top of that; the plan's 4,000 left the
# band placer at 118% of the free rows (GPL-0301) once the slice grew wider.
# The SRAM area is that of two 128x64 LEF outlines.
# Heights are multiples of 2.16 um and widths of 0.432 um.
SLICE_SIZE := $(shell awk '$$1 == "MACRO" && $$2 == "psp_slice" {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
export SLICE_WIDTH  = $(word 1,$(SLICE_SIZE))
export SLICE_HEIGHT = $(word 2,$(SLICE_SIZE))
export TOP_CELL_AREA   ?= 5000
export TOP_SRAM_AREA    = $(shell python3 -c 'print(2 * 16.72 * 21.6)')
# At 50% the band is 36.72 um and the die 273,231 um2. It routes globally with the round-key
# SRAMs at its east end and the mirrored slices on the global router's cells (run t15).
export TOP_UTILIZATION  = 0.50
export TOP_CHANNEL      = 10.8
export TOP_EDGE         = 4.32
export TOP_NORTH        = 4.32
TOP_WIDTH  := $(shell python3 -c 'import math; print(round(math.ceil(($(SLICE_WIDTH) + 2 * $(TOP_EDGE)) / 0.432 - 1e-6) * 0.432, 3))')
export TOP_BAND := $(shell python3 -c 'import math; print(round(math.ceil(($(TOP_CELL_AREA) + $(TOP_SRAM_AREA)) / $(TOP_UTILIZATION) / $(TOP_WIDTH) / 2.16 - 1e-6) * 2.16, 3))')
TOP_HEIGHT := $(shell python3 -c 'import math; print(round(math.ceil((4 * $(SLICE_HEIGHT) + 2 * $(TOP_CHANNEL) + $(TOP_BAND) + $(TOP_NORTH)) / 2.16 - 1e-6) * 2.16, 3))')
export DIE_AREA  = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan_top.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_top.tcl

# Manufacturability rules
export MFG_RESERVED_LAYER = M7
export MFG_CLOCK_LAYERS   = M6-M7
export MFG_SIGNAL_LAYERS  = M2-M7
export MFG_PADDING_PINS   = 5

# Scan
# Four chains of the top's own: scan_in and scan_out bits 32 to 34 on
# core_clk, bit 35 on apb_pclk. Bits 8s to 8s+7 are u_slice<s>'s chains,
# which the RTL joins to the slice.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_CHAINS        = core_clk:3 apb_pclk:1
export SCAN_FIRST_CHAIN   = 32
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
# The top's own cells are fenced into the band for global placement, and the
# fence is lifted again before legalization.
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/place_top.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/place_top.tcl
# Repeaters that timing-driven placement puts over a slice move up to about
# 100 um to the nearest rows in a channel, the band or a die-edge strip.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {150 150}
# The placement optimizer after legalization left a key manager register without its padding
# (DPL-0011, run t8), so the top is legalized only.
export ENABLE_DPO             = 0
# The band's placement read -185 ps at a density of 0.55 (t9) and -123 ps at 0.35 (t10).
export PLACE_DENSITY          = 0.35
# Over the slices only M7 is free, so the routability model sees most of the die as overflowed
# and its cell inflation diverged (GPL-0305). The band is routed and checked at global route.
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement stopped in its virtual buffering of an input buffer's net
# (RSZ-2008, wire step options empty) once scan_en was left free in the flow; repair after
# placement and after the tree does the timing work.
export GPL_TIMING_DRIVEN      = 0

# Clock tree and routing
export PRE_CTS_TCL           = $(FLOW_SCRIPTS)/cts_pre.tcl
# The core clock's tree is the slice's own (flow/scripts/clock_tree.tcl): local clusters of
# registers and SRAM clock pins, gate copies, four branch levels balanced at the slow corner; the
# tree builder builds the APB clock's tree alone. The slices' clock pins hang on a spine of
# their own from the clock pin's buffer (flow/scripts/post_cts.tcl): the stock tree reached them
# through five to nine stages that crossed the band three times, and the flat insertion delay was
# 719 ps against 600 (t16 with r10).
export CLOCK_TREE_PORT       = core_clk
export CLOCK_TREE_OTHER_NETS = apb_pclk
export CLOCK_TREE_REPEAT_UM  = 40
export CLOCK_SPINE_MASTER    = psp_slice
export CLOCK_SPINE_BUFFER    = BUFx24_ASAP7_75t_SL
export CLOCK_SPINE_REACH_UM  = 60
# The top's registers against the slices' clock pins at the fast corner, midway between the
# slices' latest input hold and earliest clock-to-output in their fast view. A fixed 330 ps,
# set from the views of r8's tree, was 100 ps late for the routed slice's views (t9). Delay
# buffers go in front of the register tree or the spine until the lead is met within 10 ps.
export CLOCK_REGISTER_LEAD_VIEW = $(SLICE_FAST_LIB)
export CLOCK_LEAD_BUFFER      = BUFx12f_ASAP7_75t_L
export CLOCK_BALANCE_MASTER   = psp_slice
export CLOCK_BALANCE_BUFFER   = BUFx24_ASAP7_75t_L
# The rules, and the slices as CORE cells for global routing alone: the router takes a block's
# outline as blocked up to the top layer, M7 included, which the slice's abstract leaves free.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_blocks.tcl
export GRT_OPEN_MASTERS      = psp_slice
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6

# Power
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# Timing repair after the tree, once the port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Slew and capacitance repair overfixes by 20%: with none, 11 to 55 pins missed the slew limit
# once routed (t13).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ECO on the routed database (flow/scripts/eco.tcl), one round: a buffer beside the last flop of
# each of the top's own scan chains (scan_out[34] met its flop with no buffer in t16, where repair
# after the tree had removed it), slew repair with the margin above (28 pins over at SS in t16),
# the trunk's global-route runs below M6 lifted (68 segments in t16). Only the changed nets are
# routed again: the top's full detailed route takes an hour.
export ECO_BUFFER_PORTS  = scan_out[32] scan_out[33] scan_out[34] scan_out[35]
export ECO_PORT_BUFFER   = BUFx4_ASAP7_75t_L
export ECO_SLEW_MARGIN   = 20
export ECO_CAP_MARGIN    = 20
export ECO_SETUP_MARGIN  = 10
export ECO_ROUTE_ALL     = 0
