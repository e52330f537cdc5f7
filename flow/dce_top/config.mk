# Top flow settings

# Design
export DESIGN_NAME = dce_top
export DESIGN_NICKNAME = dce_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/dce_top
export PLATFORM_DIR = $(TOP_ROOT)/build/platform/asap7
export WORK_HOME ?= $(TOP_ROOT)/build/flow/dce_top

# Sources, read in the order of the file list
TOP_FILE_LIST = $(TOP_ROOT)/rtl/top/files.f
TOP_SOURCES ?= $(addprefix $(TOP_ROOT)/,$(shell sed -e 's/\#.*//' -e 's://.*::' $(TOP_FILE_LIST)))
export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(TOP_ROOT)/constraints/dce_top.sdc
export DCE_MODE = func
export DCE_TEST_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Input slew at which the top's own timing view writes its setup constraints, the cells' max_transition
export VIEW_INPUT_SLEW = 320
export COMMON_FLOW = $(TOP_ROOT)/flow/common

# Lane abstract
LANE_ABSTRACT ?= $(TOP_ROOT)/build/flow/dce_lane/abstract
export LANE_LEF = $(LANE_ABSTRACT)/dce_lane.lef
export LANE_LIB_SLOW = $(LANE_ABSTRACT)/dce_lane_slow.lib
export LANE_LIB_FAST = $(LANE_ABSTRACT)/dce_lane_fast.lib
export LANE_HOLD_DELAYS_SLOW = $(LANE_ABSTRACT)/dce_lane_slow_hold.txt
export LANE_HOLD_DELAYS_FAST = $(LANE_ABSTRACT)/dce_lane_fast_hold.txt
export HOLD_VIEWS_TCL = $(TOP_FLOW)/hold_views.tcl
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_LIB_SLOW)

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# FSM recoding renames the state registers, so sign-off could not match 35 lane registers to the RTL (run R1).
export SYNTH_ARGS = -noabc -nofsm

# Floorplan: the outline follows the lane abstract, with 6 um edges, 10 um channels and an 84 um spine
LANE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(LANE_LEF) 2>/dev/null)
ifeq ($(words $(LANE_SIZE)),2)
export DIE_AREA := $(shell echo $(LANE_SIZE) | awk '{printf "0 0 %.3f %.3f", 12 + 4 * $$1 + 30, 12 + 2 * $$2 + 84}')
export CORE_AREA := $(shell echo $(LANE_SIZE) | awk '{printf "1.08 1.08 %.3f %.3f", 12 + 4 * $$1 + 30 - 1.08, 12 + 2 * $$2 + 84 - 1.08}')
else
$(error no lane abstract LEF at $(LANE_LEF))
endif
export FLOORPLAN_EDGE = 6
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/lanes.tcl
export MACRO_PLACE_HALO = 1 1

# Rows are cut 5.4 um either side of a lane, which removes them from the 10 um channels and the 6 um side
# edges, and 1.08 um above and below, which keeps the lane pins reachable. Cells can then stand only in the
# spine and, for the ports' buffers and repeaters, in the north and south edges.
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/edges.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/ring.tcl

# Pins by edge
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# Placement
# Routability mode did not converge beside the lanes (overflow stayed near 0.87). Cells drawn toward the north and south
# ports stay over the lanes at the stock overflow of 0.1, out of the legalizer's reach, so the placer runs
# on to 0.02.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -overflow 0.02
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl

# Scan flops after the floorplan, the synchronizers left plain
export SCAN_COMMON_DIR = $(TOP_ROOT)/flow/common
export SCAN_ENABLE_PORT = scan_en
export SCAN_KEEP_MODULES = dce_sync dce_reset_sync
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# Chains stitched after timing-driven global placement, before the resizer
# Stitched after the first, untimed placement, the chain nets pulled the input logic away from the north pins.
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ROW_CLOCK = core_clk
export SCAN_ROW_MODULES = dce_hub
export SCAN_CLOCK_CHAINS = core_clk 2 ring_clk 1 cfg_clk 1
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export LANE_SCAN_REPORT ?= $(TOP_ROOT)/build/flow/dce_lane/results/asap7/dce_lane/base/scan_chains.txt
export PRE_RESIZE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# A repeater on a north or south port wire may be placed over a lane, up to 90 um from a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 400}
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/repair_place.tcl

# Clock tree
# The lanes are taken off the tree before it is built and get a trunk of their own after it. Their insertion
# delay is read from the abstract's slow view unless LANE_CLOCK_INSERTION (ps) gives it.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Delay chains: BUFx2 ahead of clock gates, BUFx12f at the root of the register trees or the lane trunk, whose
# last buffer drives the roots (a BUFx2 there, at the first root, drove 36.6 fF at 245 ps of slew in the fifth pass)
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_ROOT_DELAY_BUFFER = BUFx12f_ASAP7_75t_L
export LANE_CLOCK_DRIVER = BUFx24_ASAP7_75t_L
export LANE_CLOCK_INSERTION ?=
export LANE_CLOCK_MAX_DELAY = 600
# The lanes' registers are clocked LANE_CLOCK_OFFSET (ps) after the hubs' at the slow corner. In the clock-tree trial
# on the repaired RTL, lane outputs into the hubs missed hold by up to 200 ps at SS (1,069 paths) with 288 ps of
# setup slack, while hub registers into the lanes had 221 ps of hold slack at SS and 123 ps at FF.
export LANE_CLOCK_OFFSET = 100
export LANE_TRUNK_SPACING = 60
export CLOCK_GATE_DELAY_STEP = 24
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export TOP_SDC = $(TOP_ROOT)/constraints/dce_top.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
# Further hold repair calls after the first, while the worst hold slack improves
export HOLD_REPAIR_ROUNDS = 6
# A register further than this (um) from its leaf buffer moves to a leaf buffer of the same tree that is nearer
export CLOCK_SINK_REACH = 60

# Enables and test enables after the tree: slew target, and a test-enable buffer for each column of the die
export ENABLE_SLEW_LIMIT = 250
export TEST_ENABLE_COLUMN = 50
export TEST_ENABLE_BUFFER = BUFx4_ASAP7_75t_R

# Clock nets are buffered again where a register pin sees more than CLOCK_SLEW_TARGET (ps) at the slow corner,
# which reads about 60 ps, sign-off's limit, at the typical corner. Both targets are set as margins below the
# platform's 320 ps max_transition.
export CLOCK_SLEW_TARGET = 80
export LIBRARY_SLEW_LIMIT = 320

# Global route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets on M6 and M7, the layers that the tree was built for
# From the stock M4, the first full pass's global route put the clock on M4 and M5 (6,045 guides against 125 on
# M6 and M7), which the tree's M6 estimate did not see, and gated registers came out up to 146 ps (fast) ahead of
# the ungated ones they shift into.
export MIN_CLK_ROUTING_LAYER = M6
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# Repair on the global route's parasitics reroutes the changed nets after every move, so each such pass is
# bounded, and the hold repair does its bulk on placement parasitics first. Give TOP_GRT_REPAIR=0 to route
# without the repair.
TOP_GRT_REPAIR ?= 1
ifeq ($(TOP_GRT_REPAIR),1)
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
endif
export GRT_HOLD_BUFFER_PERCENT = 1.7
export GRT_REPAIR_ITERATIONS = 30

# Final report: M8 and M9 resistance, timing by corner, drop from the bumps
# The stock drop analysis feeds the grid over all its top straps, which shows far less drop than the
# bumps do, so it is left out and final_post.tcl feeds each supply at its bumps instead.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_post.tcl
export TOP_FLOW
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export BUMP_PITCH = 50
export BUMP_PAD = 16

# Power of each lane for the drop analysis, which the abstract does not carry: 21.9 mW of SRAMs at the
# specification's figures and about 63 mW of logic, the top's own power scaled by cell area
export LANE_POWER_MW ?= 85

# GDS: the lanes' own layout is merged once it exists, and stays an empty cell until then
LANE_GDS ?= $(TOP_ROOT)/build/flow/dce_lane/results/asap7/dce_lane/base/6_final.gds
ifneq ($(wildcard $(LANE_GDS)),)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = dce_lane|fakeram.*
endif
