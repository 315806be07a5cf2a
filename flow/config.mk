# ==========================================================================
# config.mk: OpenROAD-flow-scripts settings of rsj
# ==========================================================================

RSJ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export RSJ_ROOT
export RSJ_SCRIPTS = $(RSJ_ROOT)/flow/scripts

export DESIGN_NAME     = rsj
export DESIGN_NICKNAME = rsj
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

RSJ_DESIGN_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json; print(" ".join(json.load(open("$(RSJ_ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(RSJ_ROOT)/,$(RSJ_DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang

PARENT_SLOTS ?= 96
export VERILOG_TOP_PARAMS = PARENT_SLOTS $(PARENT_SLOTS)

export SDC_FILE         = $(RSJ_ROOT)/constraints/rsj_flow.sdc
export RSJ_SDC          = $(RSJ_ROOT)/constraints/rsj_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# --------------------------------------------------------------------------
# Register file macro
# --------------------------------------------------------------------------

RSJ_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
RSJ_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS  = $(RSJ_MACRO_LEF)
export ADDITIONAL_LIBS  = $(RSJ_MACRO_LIB)
export GDS_ALLOW_EMPTY  = fake.*

# --------------------------------------------------------------------------
# Corners and threshold voltages
# --------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the
# resizer for critical paths and must stay under 28% of the instances.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner; placement and repair see both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RSJ_MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RSJ_MACRO_LIB)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) and one pass of ABC inside synth give
# slow logic at this size, so adders go through ABC's delay script instead.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export SYNTH_HIERARCHICAL = 0

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Core 249.48 x 124.74 um (4,620 sites by 462 rows) inside a die of
# 253.80 x 126.90 um, both 2:1: 54% of the core with R08's routed cell
# area. The size is derived in the design plan, section 4.1.
export CORE_AREA = 2.16 1.08 251.64 125.82
export DIE_AREA  = 0 0 253.80 126.90

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export POST_FLOORPLAN_TCL = $(RSJ_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export TAPCELL_TCL        = $(RSJ_SCRIPTS)/tapcell.tcl
export PDN_TCL            = $(RSJ_SCRIPTS)/pdn.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export PRE_IO_PLACEMENT_TCL   = $(RSJ_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(RSJ_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(RSJ_SCRIPTS)/place_repair.tcl

export PLACE_DENSITY          = 0.62

# One free site each side of every cell at legalization, which also holds
# for the buffers that the clock tree and its repair add. Global placement
# keeps no padding, since R08's placed bins were at most 79% full and its
# 32 bins over 85% all came from hold buffers legalized after the tree.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 15

# --------------------------------------------------------------------------
# Later stages
# --------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(RSJ_SCRIPTS)/layer_rc.tcl

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The trunk, the H-tree and the tree builder's arguments are set up in
# cts_tree.tcl. Timing is repaired in post_cts.tcl, after the port budgets
# have been moved to the built tree.
export PRE_CTS_TCL            = $(RSJ_SCRIPTS)/cts_tree.tcl
export POST_CTS_TCL           = $(RSJ_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# --------------------------------------------------------------------------
# Routing and finish
# --------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(RSJ_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(RSJ_SCRIPTS)/grt_recover.tcl

# The flow's own repairs at global route are left out: grt_recover.tcl
# repairs design rules, setup and hold there, after the power and area
# recovery.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_FINAL_REPORT_TCL  = $(RSJ_SCRIPTS)/finish_corners.tcl

# Detailed routing ends after 20 passes, clean or not, so that a run that
# stops converging still writes its database for the DRC markers and an ECO.
# R07's passes after the fourth took 3 to 4 minutes each at 8 threads. The
# markers of every pass are written (5_route_drc.rpt-N.rpt), since the first
# passes set the routing time. These arguments replace the flow's own.
export DETAILED_ROUTE_ARGS = -droute_end_iter 20 -drc_report_iter_step 1 -verbose 1

# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------

export NUM_CORES ?= 8
