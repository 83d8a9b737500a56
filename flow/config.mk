export DESIGN_NAME = xpic
export DESIGN_NICKNAME = xpic
export PLATFORM = ihp-sg13g2

XPIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export XPIC_ROOT

# sources
export VERILOG_FILES ?= $(addprefix $(XPIC_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(XPIC_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(XPIC_ROOT)/flow/xpic.sdc
export XPIC_SDC_FILE = $(SDC_FILE)

# sram views
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140
export REMOVE_ABC_BUFFERS = 1

# floorplan
-include $(XPIC_OUTLINE)
export MAKE_TRACKS = $(XPIC_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL =
export ROUTING_LAYER_ADJUSTMENT = 0.3
export POST_FLOORPLAN_TCL = $(XPIC_ROOT)/flow/scripts/scan.tcl
export MACRO_PLACEMENT_TCL = $(XPIC_ROOT)/flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(XPIC_ROOT)/flow/scripts/keep_out.tcl
export PDN_TCL = $(XPIC_ROOT)/flow/scripts/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(XPIC_ROOT)/flow/scripts/io_place.tcl
# pins of releases 1.1 and 1.2 (flow/scripts/pin_list.tcl)
export XPIC_PIN_LIST = $(XPIC_ROOT)/flow/pins.txt
# the loop cells are placed freely: the placer draws them to the output
# registers that they feed (see the specification, floorplan)
export POST_GLOBAL_PLACE_TCL = $(XPIC_ROOT)/flow/scripts/post_global_place.tcl
export XPIC_SCAN_CHAINS ?= 1
# the one-hot decision copies; synthesis names them after the hot or select
# wires that they drive
export XPIC_LOOP_REGISTERS ?= u_dfe_loop/*hot* u_dfe_loop/*select*

# clock tree. Gates with more than 32 registers are cloned per cluster, and
# buffers stand 300 um apart: from the placement of run r09 that took the
# latest register from 2.79 to 1.83 ns and the skew from 0.54 to 0.33 ns
export PRE_CTS_TCL = $(XPIC_ROOT)/flow/scripts/clone_gates.tcl
export XPIC_GATE_SINKS = 32
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XPIC_ROOT)/flow/scripts/post_cts.tcl
# tree buffers of the lowest levels sized down to the clock slew at slow
export XPIC_CLOCK_SIZE_LEVELS ?= 1
export XPIC_CLOCK_SLEW ?= 0.10
export XPIC_SRAM_CLOCK_LEAD = 0.6
# the decision registers' branch (loop_branch.tcl): fanouts from its root
# down, the buffer at every level, the root sizes and the reach of its tap
export XPIC_LOOP_BRANCH = 6 5 6
export XPIC_LOOP_BRANCH_CELL = sg13g2_buf_16
export XPIC_LOOP_ROOT_CELLS = sg13g2_buf_16 sg13g2_buf_8
export XPIC_LOOP_TAP_REACH = 600
# register skew bound of clock_trim.tcl at slow with placement parasitics,
# below the specification's 0.3 ns for the change after routing
export XPIC_CLOCK_SKEW = 0.26
# insertion delay bound of clock_trim.tcl at slow with placement parasitics.
# the final database reads the latest register 0.04 to 0.20 ns earlier than
# the tree stage (r18 to r25), and eco_lift.tcl holds 1.76 ns there. at
# 1.78 the tree of r25 had 500 leaves sized up for 3 ps on the latest
# register, which cost 2.2 mW of clock power; at 1.84 it had 81
export XPIC_CLOCK_LATEST ?= 1.84
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(XPIC_ROOT)/flow/scripts/route_layers.tcl
export SKIP_ANTENNA_REPAIR = 1
# the stock repair after global routing ran 3000 iterations without moving
# the worst path (-0.794 ns through the feedforward sum) and did not end, so
# the grt stage runs its own bounded repair (antennas.tcl)
export SKIP_INCREMENTAL_REPAIR ?= 1
export XPIC_GRT_REPAIR_ITERATIONS ?= 400
export POST_GLOBAL_ROUTE_TCL = $(XPIC_ROOT)/flow/scripts/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# timing ECO on the routed database, with extracted parasitics scaled as
# sign-off scales them. on r05 the flow read setup within 0.03 ns of
# sign-off, and hold at fast 0.08 ns better than sign-off
export XPIC_ECO_SETUP_MARGIN ?= 0.05
# register skew bound of eco_lift.tcl at slow on extracted parasitics
export XPIC_ECO_CLOCK_SKEW ?= 0.27
# insertion delay bound of eco_lift.tcl at slow on extracted parasitics
export XPIC_ECO_CLOCK_LATEST ?= 1.76
export XPIC_ECO_HOLD_MARGIN ?= 0.15
export XPIC_ECO_ITERATIONS ?= 300
export XPIC_ECO_SLEW ?= 1.0
export XPIC_ECO_BUFFER ?= sg13g2_buf_8
export XPIC_ECO_SRAM_SLEW ?= 0.45
export XPIC_ECO_SRAM_REACH ?= 200
export XPIC_ECO_SRAM_BUFFER ?= sg13g2_buf_4
