# ============================================================================
# config.mk  Layout settings of the 1.6 GHz grade
# ============================================================================

GRADE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The grade keeps 1.0's outline, pins, macro array, grid and scan, so it
# starts from 1.0's settings and changes only what the faster clocks need.
include $(GRADE_FLOW_DIR)/../config.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export SDC_FILE             = $(REPO_DIR)/constraints/grade_1600/func.sdc

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

# The south-west corner of the framing band lies farthest from the assumed
# VSS bumps, and at this clock its rails added 2 to 3 mV between the core
# M5 straps there (VSS 3.05% in H4). The core M5 straps stand at half the
# pitch of the 1.41 GHz block.
export PDN_M5_PITCH         = 2.7

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export CONSTRAINTS_SDC      = $(REPO_DIR)/constraints/grade_1600/func.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# 1.0's slew repair, then the nets at any violation the router left are
# routed again
export POST_DETAIL_ROUTE_TCL = $(GRADE_FLOW_DIR)/post_route.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# Extraction by OpenROAD on the final DEF, slack per corner, and the drop
# with the rails fed under the assumed pads. M8 and M9 get 0.401 ohm a
# square at their 40 nm width, in kohm per um.
export PRE_FINAL_REPORT_TCL  = $(GRADE_FLOW_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(GRADE_FLOW_DIR)/post_final.tcl
export FINAL_SUMMARY_TCL     = $(FLOW_DIR)/timing_summary.tcl
export FINAL_EXTRACT_TCL     = $(GRADE_FLOW_DIR)/extract.tcl
export FINAL_RCX_EXE        ?= $(shell command -v openroad)
export FINAL_FEED_POINTS     = $(REPO_DIR)/signoff/feed_points.py
export FINAL_TOP_LAYER_RES   = 1.0025e-2
export FINAL_MACRO_POWER     = fakeregfile_128x64 1.70e-3 fakeregfile_64x64 0.91e-3
