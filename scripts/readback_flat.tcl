# ----------------------------------------------------------------------
# readback_flat.tcl     Port slack of the flat layout at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

set budgets [port_budgets $::env(OUT).sdc]
if {[dict size $budgets] == 0} {
    puts "FAIL readback_flat $corner: no port delay in $::env(TOP_SDC)"
    exit 1
}
write_port_slacks $budgets $::env(OUT)
puts "readback_flat $corner: [dict size $budgets] ports written to $::env(OUT)"
