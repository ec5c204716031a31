# ----------------------------------------------------------------------
# pdn.tcl               Derivative power grid, Metal5 and TopMetal1
# ----------------------------------------------------------------------

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, which drops onto them from above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# The rails carry the current of the top's cells to the next TopMetal1
# strap of their net, so those straps stand 37.8 um apart per net. At
# 75.6 um a trial placement at default activity already dropped 0.86% on
# VSS at the root clock gates.
add_pdn_ring   -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
               -core_offsets {2.0 2.0}
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5    -width 2.20 -pitch 37.80 -offset 9.45  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -pitch 37.80 -offset 13.60 -extend_to_core_ring

# Metal1 rails and Metal5 straps both run east-west, so the rails drop
# from the TopMetal1 straps through a full via stack.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ======================================================================
# SRAM macros
# ======================================================================

# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 only, so Metal5
# straps are laid across each macro and tied down to every Metal4 bar.
define_pdn_grid -name sram -macro -cells {^RM_IHPSG13_} -voltage_domains CORE -halo 2.0 -grid_over_boundary

add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -pitch 19.80 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ======================================================================
# Tracking lanes
# ======================================================================

# A lane's own grid ends in Metal5 supply pins; the top's TopMetal1 straps
# pass over the lane and drop onto them.
define_pdn_grid -name lane -macro -cells {^tracking_lane$} -voltage_domains CORE -halo 0.0 -grid_over_boundary

add_pdn_connect -grid lane -layers {Metal5 TopMetal1}
