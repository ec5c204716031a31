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
# follows from the netlist's cell area at 70%, as for the lane of the
# 6-channel block.
export PRE_FLOORPLAN_TCL      = $(LANE_FLOW)/outline.tcl
export LANE_ROWS              = 137
export LANE_UTILIZATION       = 0.70

export IO_CONSTRAINTS         = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks

export PDN_TCL                = $(LANE_FLOW)/grid.tcl

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY          = 0.84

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

# Hold is repaired with the 80 ps of the 6-channel block's lane. Setup
# is repaired with 0.5 ns in hand, where that lane takes 0.3: at 0.3 the
# wider lane signed off at +0.027 ns, on a NAND gate driving 0.18 pF
# across the lane, because sign-off's slow corner reads 12% more wire
# capacitance than the flow's extraction. The timing view gives the top
# a minimum period about 0.25 ns above the period less the lane's slack.
export HOLD_SLACK_MARGIN      = 0.08
export SETUP_SLACK_MARGIN     = 0.50

# ======================================================================
# Scan
# ======================================================================

export POST_FLOORPLAN_TCL            = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_HOLD_NEXT_TCL            := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL          = $(PROJECT_ROOT)/flow/common/scan_hold.tcl
export SCAN_DOMAINS                  = clk_core:2
