# ----------------------------------------------------------------------
# port_reference.tcl    Reference register arrivals of the port budgets
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
            RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

switch $corner {
    slow    { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
    default { puts "FAIL port_reference: unknown corner $corner" ; exit 2 }
}

# ======================================================================
# Design
# ======================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_liberty $::env(LANE_VIEWS)/tracking_lane_$corner.lib
read_db $::env(ODB)

# ======================================================================
# Constraints and parasitics
# ======================================================================

# The mode's own constraints, port drivers included, pick the reference
# register exactly as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ======================================================================
# Reference arrivals
# ======================================================================

# Each variable that the constraints set from at_mean_arrival names a
# clock and its reference pin. The rising arrival at that pin is kept
# early and late, as the timer takes it for each check.
set source [open $::env(SDC)]
set text   [read $source]
close $source

set out   [open $::env(OUT) w]
set found 0
foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [set ::$name]
    if {[lindex $words 2] ne "-reference_pin"} {
        puts "FAIL port_reference: $name has no reference pin ($words), so the tree is not seen as built"
        exit 1
    }
    set pin   [lindex $words 3]
    set label [get_full_name $pin]
    with_output_to_variable report { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        puts "FAIL port_reference: no rising $clock arrival at $label"
        exit 1
    }
    puts $out [list $name $clock $label $corner $early $late]
    puts [format "port_reference %-4s %-12s %-8s %-40s early %.3f late %.3f ns" $corner $name $clock $label $early $late]
    incr found
}
close $out

if {$found == 0} {
    puts "FAIL port_reference: no at_mean_arrival in $::env(SDC)"
    exit 1
}
puts "port_reference $corner: $found references"
