# ----------------------------------------------------------------------
# config.mk             Stock-flow configuration of the tracking lane
# ----------------------------------------------------------------------

export DESIGN_NAME            = tracking_lane
export DESIGN_NICKNAME        = tracking_lane
LANE_FLOW                    := $(PROJECT_ROOT)/flow/tracking_lane

include $(PROJECT_ROOT)/flow/common/settings.mk

export SDC_FILE               = $(PROJECT_ROOT)/constraints/tracking_lane.func.sdc

# ======================================================================
# Floorplan
# ======================================================================

# The outline is set from the netlist's cell area before the floorplan
# is made. The height is the top's core height, less the column's end
# margins and the gaps between lanes, shared among the lanes.
export PRE_FLOORPLAN_TCL      = $(LANE_FLOW)/outline.tcl
export LANES                  = 3
export TOP_CORE_HEIGHT        = 1912.68
export LANE_COLUMN_MARGIN     = 0
export LANE_GAP               = 37.80
export LANE_UTILIZATION       = 0.62

export IO_CONSTRAINTS         = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2
# The east pins are spread three tracks apart over most of the edge, so
# the top's spine is not crowded at their middle.
export PLACE_PINS_ARGS        = -min_distance 3 -min_distance_in_tracks

export PDN_TCL                = $(LANE_FLOW)/grid.tcl

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY          = 0.72

# ======================================================================
# Scan
# ======================================================================

# Two chains on the clk_core domain, swapped on the floorplan, stitched
# after the first placement and hold-repaired before global routing,
# ahead of any other hook of that step
export POST_FLOORPLAN_TCL            = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_HOLD_NEXT_TCL            := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL          = $(PROJECT_ROOT)/flow/common/scan_hold.tcl
export SCAN_DOMAINS                  = clk_core:2
