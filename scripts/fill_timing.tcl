# ----------------------------------------------------------------------
# fill_timing.tcl       Worst paths of the lane from given parasitics
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set mode   $::env(MODE)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

switch $corner {
    slow    { set cell_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C }
    default { puts "FAIL fill_timing: unknown corner $corner" ; exit 1 }
}
if {![string match "*.$mode.sdc" [file tail $::env(SDC)]]} {
    puts "FAIL fill_timing: constraints $::env(SDC) are not those of mode $mode"
    exit 1
}

# ======================================================================
# Design, constraints and parasitics
# ======================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_verilog $::env(NETLIST)
link_design tracking_lane

# Read the parasitics before the constraints, as sign-off does, since
# the port budgets refer to the register nearest the mean clock arrival
# and that choice depends on the wires.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ======================================================================
# Worst paths
# ======================================================================

set failed 0
foreach {check path_delay} {setup max hold min} {
    set worst [worst_slack -$path_delay]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        puts "FAIL fill_timing $mode $corner $check: no constrained path"
        set failed 1
        continue
    }
    set path [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack] 0]
    puts [format "fill_timing %s %s %-5s WNS %8.3f ns  to %s" $mode $corner $check $worst [get_full_name [$path pin]]]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $::env(REPORT)
exit $failed
