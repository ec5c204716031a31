# ----------------------------------------------------------------------
# idle_power.tcl        Cell power of the full-load and idle windows
# ----------------------------------------------------------------------

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
            RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set out    $::env(OUT)
set corner $::env(CORNER)

# ======================================================================
# Design
# ======================================================================

# One corner a session, so that no view mixes two corners
switch $corner {
    slow    { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
    typ     { set cell_corner typ_1p20V_25C   ; set sram_corner typ_1p20V_25C }
    default { puts "unknown corner $corner" ; exit 2 }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(LEVEL)

create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name pclk     -period 20.0  [get_ports pclk]

set lanes [get_cells -filter "ref_name == tracking_lane" *]

# Routed levels bring their parasitics, the lane's under every instance
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
}
if {$::env(LANE_SPEF) ne ""} {
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
    }
}

# ======================================================================
# Windows
# ======================================================================

foreach window {full idle} saif [list $::env(FULL_SAIF) $::env(IDLE_SAIF)] {
    read_saif -scope dut $saif
    report_activity_annotation > $out/$window.$corner.annotation.rpt
    report_power > $out/$window.$corner.power.rpt
    report_power -instances $lanes > $out/$window.$corner.lanes.rpt
}
