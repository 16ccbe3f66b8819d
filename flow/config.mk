# Veena-PPE flow settings

export PLATFORM = asap7
export DESIGN_NAME = veena_ppe
export DESIGN_NICKNAME = veena_ppe

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Settings of the part, ahead of the defaults below
PART ?= base
include $(FLOW_DIR)/part_$(PART).mk

# Synthesis results
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out of repair. Only the scan swap makes SDFH flops, and
# flops and clock gates stay LVT. The platform sets this list after
# this file is read, so it is held by override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* DFFHQN*_ASAP7_75t_SL

# Outline
export DIE_HEIGHT ?= 127.44
export CORE_MARGIN ?= 2.16
DIE_WIDTH = $(shell awk 'BEGIN { print 2 * $(DIE_HEIGHT) }')
CORE_TOP = $(shell awk 'BEGIN { print $(DIE_HEIGHT) - $(CORE_MARGIN) }')
CORE_RIGHT = $(shell awk 'BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(CORE_RIGHT) $(CORE_TOP)

# Floorplan bands and keep-outs
export WEST_COLUMN_WIDTH ?= 20.16
export LANE_BAND_CENTER ?= 0.55
export RECLAIM_BAND_CENTER ?= 0.85
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PIN_KEEPOUT = 4.32
export MIN_ROW_PIECE = 14
export INTERFACE_DOC = $(PROJECT_DIR)/doc/interface.rst
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export IO_PLACER_H = $(PIN_LAYER_HORIZONTAL)
export IO_PLACER_V = $(PIN_LAYER_VERTICAL)

# Floorplan hooks, macros first so that pins keep clear of them
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY ?= 0.60
export SCAN_CHAIN_COUNT = 8
export SCAN_STITCH_FILE ?= $(WORK_HOME)/scan_stitch.txt
export ASYNC_INPUTS = rst_n hreset_n
export TEST_INPUTS = scan_en test_mode
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare cells, placed after the first global placement and before
# stitching: islands on a grid over the rows, at half pitch over the
# register unit, of the small cells that the control logic uses most
export SPARE_PITCH ?= 20
export SPARE_DENSE_UNIT = u_regs.*
export SPARE_CLOCK_PORT = clk
export SPARE_PREFIX = spare_
export SPARE_CELLS = nand2:NAND2x1_ASAP7_75t_L nor2:NOR2x1_ASAP7_75t_L \
  inverter_a:INVx1_ASAP7_75t_L inverter_b:INVx1_ASAP7_75t_L and_or:AO21x1_ASAP7_75t_L \
  or_and:OA21x2_ASAP7_75t_L xor2:XOR2x1_ASAP7_75t_L buffer:BUFx2_ASAP7_75t_L \
  flop:SDFHx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export MACRO_CLOCK_LEAD = 30
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_REACH = 50
export MACRO_CLOCK_MIN_LEAD = 25

# Input capture flops ahead of the mean clock arrival: the lead sought
# at the fast corner, and the most allowed at the slow one
export PORT_CLOCK_LEAD = 10
export PORT_CLOCK_WINDOW = 18
export PORT_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Timing repair after the tree, at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CONSTRAINTS_SDC = $(FLOW_SDC)
export SHIFT_CONSTRAINTS_SDC ?= $(PROJECT_DIR)/constraints/veena_ppe_shift.sdc
export SCAN_CHAINS_FILE ?= $(WORK_HOME)/scan_chains.txt
export SCAN_ORDER_PENALTY = 2
export SETUP_SLACK_MARGIN = 10
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 5

# Hold repair after detailed routing aims this far above the hold margin,
# since sign-off's extraction read up to 1.6 ps less hold slack than the
# flow's on the same layout
export HOLD_FIX_BUFFER = BUFx2_ASAP7_75t_L
export HOLD_FIX_GUARD = 2

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export MACRO_PIN_LAYER = M4
export MACRO_PIN_COVER_LAYER = M5

# Fill and GDS
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
  DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
