# ----------------------------------------------------------------------
# scan_hold.tcl         Hold repair on the scan shift paths
# ----------------------------------------------------------------------

# The functional constraints hold scan_en and test_mode at 0, which
# leaves every path into a scan data pin untimed. Both are freed for one
# hold repair at the fast corner, then held again for the rest of the
# flow, so that shift timing needs no repair at sign-off.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement

# Design repair passes over nets that case analysis holds constant, so
# the scan enable tree is repaired here, with 30% of the transition limit
# in hand: left to the later repairs, its nets reached 1.06 to 1.32 ns at
# sign-off's slow corner, against the limit of 1.0 ns.
repair_design -slew_margin 30 -cap_margin 20
repair_timing_helper -hold
detailed_placement
check_placement -verbose

set_case_analysis 0 $test_ports

# The hook that this one displaced, if the level has one
if {[info exists ::env(SCAN_HOLD_NEXT_TCL)] && $::env(SCAN_HOLD_NEXT_TCL) ne ""} {
    source $::env(SCAN_HOLD_NEXT_TCL)
}
