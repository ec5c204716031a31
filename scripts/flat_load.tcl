# ----------------------------------------------------------------------
# flat_load.tcl         Both routed levels linked flat at one corner
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
            RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

switch $corner {
    slow    { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
    typ     { set cell_corner typ_1p20V_25C   ; set sram_corner typ_1p20V_25C   }
    fast    { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
    default { puts "unknown corner $corner" ; exit 2 }
}

# ======================================================================
# Views
# ======================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# The lane's netlist is read as a module, so its Liberty view stays out
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(LEVEL)

set lanes [get_cells -filter "ref_name == tracking_lane" *]
if {[llength $lanes] == 0} {
    puts "no lane instance in the linked design"
    exit 2
}

# ======================================================================
# Constraints and parasitics
# ======================================================================

# Each mode has its own top-level SDC, and the lanes are timed inside it
if {![string match "*.$mode.sdc" [file tail $::env(TOP_SDC)]]} {
    puts "constraints $::env(TOP_SDC) are not those of mode $mode"
    exit 2
}

# The parasitics come first, as in sign-off, because the port budgets
# count from the register nearest the mean clock arrival when the
# constraints are read, and that register depends on the wires.
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
    read_spef -path [string map {[ \\[ ] \\]} [get_full_name $lane]] $::env(LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
