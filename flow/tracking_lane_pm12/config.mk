# ----------------------------------------------------------------------
# config.mk             Stock-flow configuration of the derivative's lane
# ----------------------------------------------------------------------

export DESIGN_NAME            = tracking_lane
export DESIGN_NICKNAME        = tracking_lane_pm12
LANE_FLOW                    := $(PROJECT_ROOT)/flow/tracking_lane_pm12

include $(PROJECT_ROOT)/flow/common/settings.mk

export SYNTH_NETLIST_FILES    = $(PROJECT_ROOT)/build/tracking_lane_pm12/synth.v
export SDC_FILE               = $(PROJECT_ROOT)/constraints/tracking_lane.func.sdc

# ======================================================================
# Floorplan
# ======================================================================

# The derivative's 3:2 core leaves 137 rows to each row of lanes
# (specification, chapter "12-channel derivative", section 2). The width
# follows from the netlist's cell area at 75%, five points above the lane
# of the 6-channel block, which widens the top's spine from 386 to 586 um.
# At 70% the spine left 5,783 tracks of the top's first global route over.
export PRE_FLOORPLAN_TCL      = $(LANE_FLOW)/outline.tcl
export LANE_ROWS              = 137
export LANE_UTILIZATION       = 0.75

export IO_CONSTRAINTS         = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks

export PDN_TCL                = $(LANE_FLOW)/grid.tcl

# ======================================================================
# Placement
# ======================================================================

# Scan flip-flops bring the lane to 85% before global placement
export PLACE_DENSITY          = 0.90

# ======================================================================
# Spare cells
# ======================================================================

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

export POST_FLOORPLAN_TCL            = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_HOLD_NEXT_TCL            := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL          = $(PROJECT_ROOT)/flow/common/scan_hold.tcl
export SCAN_DOMAINS                  = clk_core:2
