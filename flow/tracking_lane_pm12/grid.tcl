# ----------------------------------------------------------------------
# grid.tcl              Derivative lane grid ending on Metal5
# ----------------------------------------------------------------------

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# The supply pins are the Metal5 straps, where the top's TopMetal1
# straps land on them through vias. Metal5 runs east to west, across
# the top's straps, and Metal4 ties it to the rails.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins Metal5

add_pdn_stripe -grid lane_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane_grid -layer Metal4 -width 1.60 -pitch 50.40 -offset 12.00
add_pdn_stripe -grid lane_grid -layer Metal5 -width 2.20 -pitch 30.24 -offset 7.56

add_pdn_connect -grid lane_grid -layers {Metal1 Metal4}
add_pdn_connect -grid lane_grid -layers {Metal4 Metal5}
