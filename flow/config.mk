# ------------------------------------------------------------------------------
# config.mk : layout settings of tamarind_dpd
# ------------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME                       = tamarind_dpd
export DESIGN_NICKNAME                   = tamarind_dpd
export PLATFORM                          = asap7

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT is the base flavour, so it gives the flops, taps, ties and the clock
# tree. The SRAM views are typical only and serve both corners.

export ASAP7_USE_VT                      = LVT SLVT
export CORNER                            = WC
export CORNERS                           = slow fast

MACRO_NAMES = fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS                   = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS                   = $(MACRO_LIBS)
export SLOW_LIB_FILES                    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES                    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY                   = fake.*

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

# One constraint set holds both modes for repair. The tree step reads it
# again under its own name, because the flow clears SDC_FILE by then.
export CONSTRAINTS_DIR                   = $(PROJECT_DIR)/constraints
export SDC_FILE                          = $(CONSTRAINTS_DIR)/flow.sdc
export FLOW_SDC                          = $(CONSTRAINTS_DIR)/flow.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Outline fixed at RTL freeze: 1.5:1 at 62% starting utilization from the
# frozen netlist at LANES = 5. Its 12,222.5 um2 of cells, 1,252.3 um2 more for
# the 17,179 scan flops and 7,150.5 um2 of macros need 33,267 um2 of core,
# taken up to whole sites and rows (61.95%). A ring of 2.16 um round the core
# holds the pins.

CORE_WIDTH  ?= 223.398
CORE_HEIGHT ?= 149.040
CORE_MARGIN_UM = 2.16

export DIE_AREA  = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_UM)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_UM)" | bc)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_UM)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_UM)" | bc)

export MIN_ROUTING_LAYER                 = M2
export MAX_ROUTING_LAYER                 = M7
export FOOTPRINT_TCL                     = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL                = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL               = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO                  = 2 2
export MACRO_ROWS_HALO_X                 = 2
export MACRO_ROWS_HALO_Y                 = 2
export PDN_TCL                           = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY                     = 0.68
export POST_GLOBAL_PLACE_TCL             = $(FLOW_DIR)/scan_stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair_post.tcl
export GPL_TIMING_DRIVEN                 = 1
export GPL_ROUTABILITY_DRIVEN            = 1
export HOLD_SLACK_MARGIN                 = 10
export SETUP_SLACK_MARGIN                = 0
export TNS_END_PERCENT                   = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The port budgets follow the built tree, so repair after the tree runs in the
# post hook once the constraints are read again. The tree builder's own
# options are in the tools' make include.

export PRE_CTS_TCL                       = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL                      = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING            = 1

# ------------------------------------------------------------------------------
# Routing and finish
# ------------------------------------------------------------------------------
# The fake macros have no layout, so the GDS merge leaves them empty. After
# detailed routing an ECO retunes the macro clock buffers on the extracted
# tree.

export PRE_GLOBAL_ROUTE_TCL              = $(FLOW_DIR)/route_pre.tcl
export POST_DETAIL_ROUTE_TCL             = $(FLOW_DIR)/clock_trim.tcl
export PRE_FINAL_REPORT_TCL              = $(FLOW_DIR)/final_pre.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# test_mode selects the clock ahead of the port budgets' reference pins, and
# the flow's metric reports then never end.

export SKIP_REPORT_METRICS               = 1
