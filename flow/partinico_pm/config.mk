# ----------------------------------------------------------------------
# config.mk             Stock-flow configuration of the top level
# ----------------------------------------------------------------------

PROJECT_ROOT                 ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME            = partinico_pm
export DESIGN_NICKNAME        = partinico_pm
TOP_FLOW                     := $(PROJECT_ROOT)/flow/partinico_pm

include $(PROJECT_ROOT)/flow/common/settings.mk

export SDC_FILE               = $(PROJECT_ROOT)/constraints/partinico_pm.func.sdc

# ======================================================================
# Macros and the hardened lane
# ======================================================================

SRAM_DIR                      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS                    = RM_IHPSG13_1P_256x64_c2_bm_bist \
                                RM_IHPSG13_1P_256x32_c2_bm_bist \
                                RM_IHPSG13_1P_256x16_c2_bm_bist \
                                RM_IHPSG13_2P_256x32_c2_bm_bist
LANE_VIEWS                   ?= $(PROJECT_ROOT)/build/tracking_lane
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

# A 3:2 outline whose core is 5787 sites by 487 rows (2777.76 x
# 1840.86 um), the height to which the lane column is sized. The margins
# of 42 sites and 5 rows carry the supply ring, and every edge lies on
# the site and row grid. The synthesized cells at RTL freeze (top
# 641,380 um2, lane 536,821 um2 three times) and the SRAMs (922,413 um2)
# fill 62.1% of this core. The lanes start at 70% of their own outline,
# which leaves the macro region the room that it lacked when both levels
# started at 62%.
export DIE_AREA               = 0 0 2818.08 1878.66
export CORE_AREA              = 20.16 18.90 2797.92 1859.76

# Every SRAM keeps 20 um free of cells around it for its pin escape.
export SRAM_KEEPOUT           = 20.0
export MACRO_PLACEMENT_TCL    = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO       = $(SRAM_KEEPOUT) $(SRAM_KEEPOUT)
export TAPCELL_TCL            = $(TOP_FLOW)/rows.tcl
export PDN_TCL                = $(TOP_FLOW)/pdn.tcl

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY          = 0.62

# Spare clusters are put down once the anchored registers are fixed,
# among the registers of the spine, the acquisition engine, the
# decimator, APB and the record path.
export SPARES_BEFORE_TCL      = $(TOP_FLOW)/anchors.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/spares.tcl
export SPARE_SHARE            = 0.015
export SPARE_GROUPS           = spine:gen_lane,u_collect,u_pilot acq:u_acq dec:u_dec \
                                apb:u_apb,u_core_regs,u_load_control record:u_writer,u_reader,u_fifo
export POST_RESIZE_TCL        = $(TOP_FLOW)/place.tcl

# ======================================================================
# Routing
# ======================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/global_route.tcl

# ======================================================================
# Clock tree and repair
# ======================================================================

# Left alone, the tree builder spent 0.9 ns of skew on timing and clocked
# top registers 0.7 ns before the lane registers. The lanes' budgets
# need 0.3 ns, so its skew is bounded.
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

# ======================================================================
# Scan
# ======================================================================

# Three chains on clk_core and one on pclk, in the top bits of the scan
# ports above the lanes' chains. Each lane's chain outputs are joined to
# their top ports during stitching. The hold repair takes the place of
# any earlier hook before global routing and runs that hook after it.
export POST_FLOORPLAN_TCL            = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_HOLD_NEXT_TCL            := $(PRE_GLOBAL_ROUTE_TCL)
export PRE_GLOBAL_ROUTE_TCL          = $(PROJECT_ROOT)/flow/common/scan_hold.tcl
export SCAN_DOMAINS                  = clk_core:3 pclk:1
