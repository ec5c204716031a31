# ----------------------------------------------------------------------
# settings.mk           Stock-flow settings shared by both levels
# ----------------------------------------------------------------------

export PLATFORM               = ihp-sg13g2
FLOW_COMMON                  := $(PROJECT_ROOT)/flow/common

# ======================================================================
# Corners
# ======================================================================

# Setup is repaired at the slow corner and hold at the fast one. The
# standard cells are read from the kit's own Liberty (revision 0.1.4),
# where it is installed, as synthesis, sign-off and the hand-off views
# read them; the platform's copy (revision 0.1.3) gives input pins one
# capacitance where the kit's gives a range, and reads about 0.2 ns
# faster on the top's longest paths.
KIT_CELL_LIB                 := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES         = $(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES          = $(KIT_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES              = $(TYP_LIB_FILES)

# ======================================================================
# Parasitics
# ======================================================================

# Every stage that times reads layer and via RC fitted to sign-off's
# extraction at each corner, in place of the platform's nominal values,
# which give Metal1 no capacitance and the vias a tenth of sign-off's
# resistance (specification, section "Layout flow parasitics").
export LAYER_PARASITICS_FILE  = $(FLOW_COMMON)/layer_rc.tcl

# ======================================================================
# Synthesis
# ======================================================================

# The netlist comes from the project's own synthesis step
export SYNTH_NETLIST_FILES    = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/synth.v

# ======================================================================
# Floorplan
# ======================================================================

# Tracks on the cell grid, so that pins line up with routing tracks
export MAKE_TRACKS            = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export TIE_SEPARATION         = 5

# ======================================================================
# Placement
# ======================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 0

# ======================================================================
# Clock tree
# ======================================================================

# Liberty limits every net to a fanout of 8, clock nets too. The tree
# builder spaces its own buffers: a fixed distance of 100 um took the
# lane's tree from 6 to 21 levels and its latency from 1.16 to 1.47 ns.
export CTS_CLUSTER_SIZE       = 8

# Port delays follow the tree, so timing is repaired after the SDC is
# read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
export PROJECT_SDC            = $(SDC_FILE)

# ======================================================================
# Repair and routing
# ======================================================================

export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# Decap cells break rule M1.b, so only plain fill is placed
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
