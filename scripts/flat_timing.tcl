# ----------------------------------------------------------------------
# flat_timing.tcl       Setup and hold across both levels
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# A margin above zero tightens the check
set margin [expr {[info exists ::env(SLACK_MARGIN)] ? $::env(SLACK_MARGIN) : 0.0}]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

puts [format "flat_timing %-4s setup WNS %8.3f ns  TNS %9.3f ns" $corner $setup_wns $setup_tns]
puts [format "flat_timing %-4s hold  WNS %8.3f ns  TNS %9.3f ns" $corner $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)

set misses 0
foreach {check slack} [list setup $setup_wns hold $hold_wns] {
    if {$slack < $margin} {
        puts [format "FAIL flat_timing %s %s: worst slack %.3f ns under %.3f ns" $corner $check $slack $margin]
        incr misses
    } else {
        puts [format "PASS flat_timing %s %s: worst slack %.3f ns" $corner $check $slack]
    }
}
puts "flat_timing $corner: $misses misses"
exit [expr {$misses > 0}]
