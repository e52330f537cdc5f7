# Lane flow settings

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(LANE_ROOT)/flow/dce_lane
COMMON_FLOW := $(LANE_ROOT)/flow/common

export DESIGN_NAME = dce_lane
export DESIGN_NICKNAME = dce_lane
export PLATFORM = asap7
export PLATFORM_DIR = $(LANE_ROOT)/build/platform/asap7
export WORK_HOME ?= $(LANE_ROOT)/build/flow/dce_lane

# Sources
LANE_FILE_LIST ?= $(LANE_ROOT)/rtl/lane/files.f
export VERILOG_FILES ?= $(addprefix $(LANE_ROOT)/,$(shell sed -e 's/\#.*//' -e 's://.*::' $(LANE_FILE_LIST)))
export SDC_FILE = $(LANE_ROOT)/constraints/dce_lane.sdc
# The flow unsets SDC_FILE after synthesis, so the checks and views read the SDC under a name of their own.
export LANE_SDC = $(SDC_FILE)

# Memories
LANE_MACROS = fakeram7_128x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Slow corner for synthesis, both for repair
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
# Registers keep their RTL names for sign-off's rtl check: no state machine recoding, and the code-table ROMs
# mapped before synthesis can merge their address registers into them (keep_states.tcl)
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(LANE_FLOW)/keep_states.tcl
export ADDER_MAP_FILE =
# The command extra-bit table is a 1024 x 6 constant that Yosys lists as a memory and then maps to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan of 219 x 175 um with a 1.08 um margin, sized in the flow guide
# The die is on a 0.432 um grid in x and a 2.16 um grid in y, so the site, row and M4 and M5 tracks all fit it.
export DIE_AREA = 0 0 219.456 174.96
export CORE_AREA = 1.08 1.08 218.376 173.88
# Timing-driven placement removes the synthesis buffers anyway, so the floorplan's wire-load repair is skipped.
# It took 6.8 minutes on the full lane, and the CI has 15.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
# Every bank pin faces the select channel, and about 650 nets enter it from the south. At 15 um it overflowed.
export LANE_BANK_CHANNEL ?= 30.0
# Rows between stacked macros, all of it keep-out: room for M4 wires across a column, and clear of the
# wide-metal spacing at the first read data pin
export LANE_MACRO_GAP ?= 2.16
# Keep-outs, then a fixed buffer at each command table's read data pin (run R1 missed setup on that wire)
export POST_MACRO_PLACE_TCL = $(LANE_FLOW)/read_buffers.tcl
export LANE_READ_BUFFER_MACROS = u_command0 u_command1 u_command2 u_command3
export LANE_READ_BUFFER_PINS = rd_out*
export LANE_READ_BUFFER_CELL = BUFx6f_ASAP7_75t_L
# The placement before pin placement moves them, so they are put back beside their pins and made firm
export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW)/read_buffers_place.tcl
export MACRO_ROWS_HALO_X = 2.16
# The same keep-out under a name that the flow keeps in every stage, for the placement and clock tree hooks
export LANE_ROWS_HALO_X = $(MACRO_ROWS_HALO_X)
export MACRO_ROWS_HALO_Y = 1.08
# The macro placer still runs on the fixed macros and checks the free area with its own halo.
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
# Length of the supply pin pieces in the abstract, four pitches of the top's M6 straps
export LANE_SUPPLY_PIECE = 21.6
# Input slew at which the timing view's setup constraints are written, the cells' own max_transition
export VIEW_INPUT_SLEW = 320
export COMMON_FLOW

# Layers up to M5, power included
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Scan
export SCAN_CHAINS = 8
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_PORT = scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Pins on the south edge
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

# Placement, with new cells tied to the supplies after each step
export PLACE_DENSITY_LB_ADDON = 0.2
# Timing weights at six points of global placement, up to 5 on the worst nets
# With the stock two points and 1.9, the bit reader stood 140 um from the prefix decoder, whose window,
# decode and advance loop is one cycle, and that loop was the worst placed path (-101.2 ps, trial 6a).
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {79 64 49 29 21 15} -timing_driven_net_weight_max 5
# Repair for slew to 80% of the Liberty limit: in the third run sign-off's routed slews stood up to 20% above
# the limit on most of the 189 pins over it, where the flow's estimates had met it
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/supplies.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/supplies.tcl

# Clock tree of LVT BUFx12f on M5, with each SRAM clock pin on a buffer of its own in the register tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(LANE_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 20

# Global route, with capacity set by layer
# Repair on its parasitics works on the worst 5% of the failing endpoints. With all of them it ran 20 minutes
# without gain.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl
export TNS_END_PERCENT = 5
export LANE_GRT_REPAIR_ITER ?= 400
