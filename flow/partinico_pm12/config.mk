# ----------------------------------------------------------------------
# config.mk             Stock-flow configuration of the derivative
# ----------------------------------------------------------------------

PROJECT_ROOT                 ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME            = partinico_pm12
export DESIGN_NICKNAME        = partinico_pm12
TOP_FLOW                     := $(PROJECT_ROOT)/flow/partinico_pm12

include $(PROJECT_ROOT)/flow/common/settings.mk

export SDC_FILE               = $(PROJECT_ROOT)/constraints/partinico_pm12.func.sdc

# ======================================================================
# Macros and the hardened lane
# ======================================================================

SRAM_DIR                      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS                    = RM_IHPSG13_1P_256x64_c2_bm_bist \
                                RM_IHPSG13_1P_256x32_c2_bm_bist \
                                RM_IHPSG13_1P_256x16_c2_bm_bist \
                                RM_IHPSG13_2P_256x32_c2_bm_bist
LANE_VIEWS                   ?= $(PROJECT_ROOT)/build/tracking_lane_pm12
LANE_LIBS                    ?= $(LANE_VIEWS)

export ADDITIONAL_LEFS        = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef) \
                                $(LANE_VIEWS)/tracking_lane.lef
export ADDITIONAL_GDS         = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds) \
                                $(LANE_VIEWS)/final.gds
export ADDITIONAL_SLOW_LIBS   = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib) \
                                $(LANE_LIBS)/tracking_lane_slow.lib
export ADDITIONAL_FAST_LIBS   = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib) \
                                $(LANE_LIBS)/tracking_lane_fast.lib
export ADDITIONAL_TYP_LIBS    = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib) \
                                $(LANE_LIBS)/tracking_lane_typ.lib

# ======================================================================
# Floorplan
# ======================================================================

# The core is 7145 sites by 602 rows (3429.60 x 2275.56 um), inside the
# margins of 42 sites and 5 rows that carry the supply ring, and the die
# is 3:2 within 0.12 um. Six lanes of 536,715 um2, the top's 693,017 um2
# of synthesized cells and the SRAMs (922,413 um2) fill 62.0% of it
# (specification, chapter "12-channel derivative", section 2).
export DIE_AREA               = 0 0 3469.92 2313.36
export CORE_AREA              = 20.16 18.90 3449.76 2294.46

export SRAM_KEEPOUT           = 20.0
export MACRO_PLACEMENT_TCL    = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO       = $(SRAM_KEEPOUT) $(SRAM_KEEPOUT)
export TAPCELL_TCL            = $(TOP_FLOW)/rows.tcl
export PDN_TCL                = $(TOP_FLOW)/pdn.tcl

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY          = 0.62

export SPARES_BEFORE_TCL      = $(TOP_FLOW)/anchors.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/spares.tcl
export SPARE_SHARE            = 0.015
export SPARE_GROUPS           = spine:u_pm.gen_lane,u_pm.u_collect,u_pm.u_pilot acq:u_pm.u_acq dec:u_pm.u_dec \
                                apb:u_pm.u_apb,u_pm.u_core_regs,u_pm.u_load_control \
                                record:u_pm.u_writer,u_pm.u_reader,u_pm.u_fifo
export POST_RESIZE_TCL        = $(TOP_FLOW)/place.tcl

# ======================================================================
# Routing
# ======================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/global_route.tcl

# ======================================================================
# Clock tree and repair
# ======================================================================

# The lanes' budgets need top sinks within 0.3 ns of the lane registers,
# so the tree builder's skew is bounded as at the 6-channel top.
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.25

# Margins come from measured figures (specification, section "Repair
# margins"). Setup keeps 0.15 ns: the fill costs flat timing up to 80 ps
# and the flow's routed slack stands up to 0.05 ns from sign-off's. Hold
# keeps 100 ps for the SRAMs' input pins, whose hold missed at sign-off
# with 50 ps. Repair leaves 30% of each capacitance limit in hand, since
# an SRAM output repaired with 10% ended 0.06 fF over its 64 fF limit.
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.15
export CAP_MARGIN             = 30

# Each lane's clock pin is driven by the strongest buffer once the tree
# is built (lane_clock_driver.tcl): the lane's own tree leaves
# 1.39 to 1.40 ns from that pin to its registers at the slow corner,
# against the clock budget's 1.40 ns, and a sharper slew at the pin takes
# time off.
export LANE_CLOCK_BUFFER      = sg13g2_buf_16
export LANE_CLOCK_INVERTER    = sg13g2_inv_16

# ======================================================================
# Scan
# ======================================================================

# Three chains on clk_core and one on pclk in the top bits of the scan
# ports, above the twelve chains of the six lanes.
export POST_FLOORPLAN_TCL            = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_HOLD_NEXT_TCL            := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL          = $(PROJECT_ROOT)/flow/common/scan_hold.tcl
export SCAN_DOMAINS                  = clk_core:3 pclk:1
