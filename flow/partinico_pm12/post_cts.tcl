# ----------------------------------------------------------------------
# post_cts.tcl          Port budgets and SRAM hold after the clock tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# The SRAMs hold their inputs for up to 1.04 ns at the slow corner, and
# the repaired hold at their pins shrank by up to 0.23 ns after routing.
# Their clock pins get 0.35 ns of hold uncertainty for this repair, and
# the constraint's 0.05 ns again for the later stages and reports.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
        foreach pin {A_CLK B_CLK} {
            if {[$inst findITerm $pin] ne "NULL"} {
                lappend sram_clocks "[$inst getName]/$pin"
            }
        }
    }
}
set_clock_uncertainty -hold 0.35 [get_pins $sram_clocks]

estimate_parasitics -placement
source [file join [file dirname [info script]] lane_clock_driver.tcl]
source [file join [file dirname [info script]] .. common lane_path_clock.tcl]
source [file join [file dirname [info script]] .. common macro_clock.tcl]
repair_timing_helper
set_clock_uncertainty -hold 0.05 [get_pins $sram_clocks]
detailed_placement
