# ----------------------------------------------------------------------
# readback_flat.tcl     Port slack of the flat layout at one corner
# ----------------------------------------------------------------------

# Each corner is timed on that corner's hand-off parasitics
foreach spef [list $::env(TOP_SPEF) $::env(LANE_SPEF)] {
    if {![string match "*_$::env(CORNER).spef" [file tail $spef]]} {
        puts "FAIL readback_flat $::env(CORNER): $spef is not a $::env(CORNER) corner SPEF"
        exit 1
    }
}

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

set budgets [port_budgets $::env(OUT).sdc]
if {[dict size $budgets] == 0} {
    puts "FAIL readback_flat $corner: no port delay in $::env(TOP_SDC)"
    exit 1
}
write_port_slacks $budgets $::env(OUT)
puts "readback_flat $corner: [dict size $budgets] ports written to $::env(OUT)"
