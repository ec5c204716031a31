# ----------------------------------------------------------------------
# lane_views.tcl        Lane timing view on sign-off's parasitics
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

array set cell_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}

# ======================================================================
# Design
# ======================================================================

# One corner is loaded a session, because with several every view gets
# the slow clock-to-output.
read_liberty $kit/sg13g2_stdcell_$cell_corner($corner).lib
read_db $::env(ODB)

# ======================================================================
# Parasitics and constraints
# ======================================================================

# The wires are read before the constraints, as sign-off reads them,
# because the port budgets count from the register nearest the mean
# clock arrival at the moment the constraints are read.
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ======================================================================
# View
# ======================================================================

write_timing_model -library_name tracking_lane_$corner $::env(OUT)/tracking_lane_$corner.lib
