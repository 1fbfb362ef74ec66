FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export PLATFORM        = asap7
export DESIGN_NAME     = clapboard
export DESIGN_NICKNAME = clapboard
export VERILOG_FILES  ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
# written by flow.mk: sets mode and corner, then sources constraints/clapboard_func.sdc
export SDC_FILE       ?= $(PROJECT_DIR)/build/flow/clapboard.sdc

# libraries, with the kit additions' capped Liberty
export KIT_DIR         ?= $(PROJECT_DIR)/build/kit
export LIB_DIR          = $(KIT_DIR)/lib
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(LIB_DIR)/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY  = fake.*
# RVT buffers are read only as the SDC's port drivers
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# floorplan
export FLOORPLAN_UTILIZATION  = 54
export FLOORPLAN_ASPECT_RATIO = 1.5
export FLOORPLAN_MARGIN       = 2.16
# frozen at the RTL freeze: core width and height in um, from 54% starting utilization
export FIXED_CORE_SIZE       ?= 177.930 117.180
export PIN_LAYER_VERTICAL     = M5
export PIN_LAYER_HORIZONTAL   = M4
export CLOCK_PIN_LAYER        = M6
export MACRO_ROWS_HALO_X      = 2.0
export MACRO_ROWS_HALO_Y      = 2.0
export MIN_ROW_WIDTH          = 14
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS         = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# placement
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export IO_PLACER_H            = $(PIN_LAYER_HORIZONTAL)
export IO_PLACER_V            = $(PIN_LAYER_VERTICAL)
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
# ps, for every repair from here on
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 10
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
# scan enable tree, rebuilt by location after global placement
# (scan_enable_tree.tcl): loads per buffer, and um of half perimeter that a
# leaf buffer's loads may span
export SCAN_ENABLE_LEAF_LOADS = 20
export SCAN_ENABLE_LEAF_SPAN  = 30
export SCAN_ENABLE_BUFFER     = BUFx4_ASAP7_75t_L

# clock tree, routing and the final database: in files of their own, so that
# a change there leaves the placement standing
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/eco.mk
