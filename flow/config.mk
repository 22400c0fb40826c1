# ============================================================================
# config.mk  Layout settings of cxl_ingress for the ORFS flow
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME          = cxl_ingress
export DESIGN_NICKNAME      = cxl_ingress
export PLATFORM             = asap7

export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/cxl_ingress.v
export SDC_FILE            ?= $(REPO_DIR)/constraints/func.sdc

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT         = LVT RVT SLVT

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                              $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The register files have no layout of their own
export GDS_ALLOW_EMPTY      = fake.*

# The platform sets DONT_USE_CELLS after this file, hence the override.
# DFFHQx4 has no scan twin. Scan flops stay free, so that repairs can size
# the swapped ones; no plain flop can become one, as their pins differ.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Frozen outline: cells and macros of the first complete netlist (17,793 um2) at
# 56 %, on a 2:1 die (flow/outline.tcl)
export PLAN_UTILIZATION     = 56
export UTILIZATION_TOLERANCE = 4
export CORE_MARGIN_X        = 1.08
export CORE_MARGIN_Y        = 1.08
export DIE_AREA             = 0 0 127.656 255.312
export CORE_AREA            = 1.080 1.080 126.576 254.070

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl

# Array columns stand 18 um apart, so that the rows between them, less the
# row halo, stay long enough to receive taps.
export MACRO_CHANNEL        = 18.0
# Over a register file only M6 runs east to west, so a column of abutting
# macros walls off the west side. Gaps between the rows let M2 and M4 cross,
# from the south: banks 0 and 1 carry the steering logic's crossings as well
# as their read and write data, so their gaps are the widest.
export MACRO_ROW_GAP        = 8.1 8.1 5.4 2.7
# No rows in the gaps over columns 0 and 1, and channels at most 30, 50 and
# 50% full from the west, so that logic keeps off the crossings.
export MACRO_GAP_COLUMNS    = 0 1
export MACRO_CHANNEL_DENSITY = 30 50 50
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_BANK_REGEXP    = bank(\d+)_ram(\d+)
export MACRO_IO_REGEXP      = iobuf_ram(\d+)
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54

export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Scan swap after taps and grid
export POST_PDN_TCL         = $(FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE         = u_clocks/*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Just above the utilization the placer spread every unit evenly, into the
# channels too, and their nets crossed column 0 (1,498 tracks of overflow
# in R13). At 0.76 the framers and steering stay in the band and the strip.
export PLACE_DENSITY        = 0.76

# Clock root and reset synchronizers beside their pins, before placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/clock_place.tcl

# Stitching and port buffers after global placement, ahead of repair and
# legalization
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Setup repair with ideal clocks after the stock resize
export POST_RESIZE_TCL      = $(FLOW_DIR)/post_resize.tcl
export SCAN_SHIFT_CLOCKS    = clk_scan
export SCAN_STRIP_HEIGHT    = 10.8

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Timing is repaired after the constraints are read again with the tree,
# in the hook, so that port budgets follow the clock arrival.
export PRE_CTS_TCL          = $(FLOW_DIR)/pre_cts.tcl
# A leaf slew aim of 56 ps in place of the libraries' 37.5 ps took a level
# out of the tree and 7 ps off its latency, at a skew of 16 ps. On the
# placement of R15 the tree grew an eighth level and the latest clk_lnk sink
# came 381.4 ps after the pin; leaf clusters at most 50 um across gave seven
# levels again and 358.7 ps.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -load_ratio 0.9 \
                              -sink_clustering_max_diameter 50
export CTS_MACROS_OFF_TREE  ?= 0
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC      = $(REPO_DIR)/constraints/func.sdc

# Margins in ps. Hold keeps room for extraction against the estimate.
export SETUP_SLACK_MARGIN   = 5
export HOLD_SLACK_MARGIN    = 10

# The stock metrics time every path from each input, and the scan clock
# select sits ahead of the clock's reference pin.
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
# Sign-off's extraction read 21% more slew than the global-route estimate
# on a wide inverter fanout (R5), so the margin covers that.
export POST_GRT_SLEW_MARGIN  = 30
export POST_GRT_CAP_MARGIN   = 10
# Slew and capacitance repair on the extracted routed wires, with the scan
# enable's tree included, margins in percent
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export POST_ROUTE_SLEW_MARGIN = 10
export POST_ROUTE_CAP_MARGIN  = 10
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/timing_summary.tcl

# ----------------------------------------------------------------------------
# Routing limits
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
