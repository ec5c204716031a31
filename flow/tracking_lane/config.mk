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
# margins and the gaps between lanes, shared among the lanes. The lane
# starts at 70%, above the block's 62%, so that the top's macro region
# gets the room that it lacked at 62% in both levels. At 70% the lane
# routed without global-route overflow.
export PRE_FLOORPLAN_TCL      = $(LANE_FLOW)/outline.tcl
export LANES                  = 3
export TOP_CORE_HEIGHT        = 1840.86
export LANE_COLUMN_MARGIN     = 0
export LANE_GAP               = 37.80
export LANE_UTILIZATION       = 0.70

export IO_CONSTRAINTS         = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2
# The east pins are placed by pins.tcl, and the placer takes only the
# west edge's samples.
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks

export PDN_TCL                = $(LANE_FLOW)/grid.tcl

# ======================================================================
# Placement
# ======================================================================

# Scan flip-flops bring the lane to 79% before global placement
export PLACE_DENSITY          = 0.84

# ======================================================================
# Spare cells
# ======================================================================

# Clusters stand among the registers of each group of lane units, about
# 1.5% of the lane's cells in spare gates.
export SPARES_BEFORE_TCL      = $(FLOW_COMMON)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/spares.tcl
export SPARE_SHARE            = 0.015
export SPARE_GROUPS           = nco:u_nco,u_mixer loop:u_lowpass,u_loop,u_pilot vector:u_vector cic:u_cic

# ======================================================================
# Repair
# ======================================================================

# Margins come from measured figures (specification, section "Repair
# margins"). Setup keeps 0.30 ns: the lane's timing view gives the top a
# minimum period 0.25 ns above the period less the lane's slack, and the
# flow's routed slack stands up to 0.05 ns from sign-off's. The fill's
# 65 ps lies inside that. Hold keeps 80 ps: the fill's 17 ps, the top's
# input slews on the lane's arcs and the flow's residual of 0.05 ns.
export HOLD_SLACK_MARGIN      = 0.08
export SETUP_SLACK_MARGIN     = 0.30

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
