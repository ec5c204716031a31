# ----------------------------------------------------------------------
# readback.tcl          Hand-off views timed as the chip reads them
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] port_slack.tcl]

set level     $::env(LEVEL)
set corner    $::env(CORNER)
set work      $::env(WORK)
set tolerance $::env(TOLERANCE)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

switch $corner {
    slow    { set cell_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C }
    default { puts "FAIL readback: unknown corner $corner" ; exit 2 }
}

set failed 0
proc verdict {ok name detail} {
    global failed corner
    if {$ok} {
        puts "PASS readback $corner $name: $detail"
    } else {
        puts "FAIL readback $corner $name: $detail"
        incr failed
    }
}

file mkdir $work

# ======================================================================
# Chip netlist around the macro
# ======================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL readback $corner: no $level in $::env(LEF)"
    exit 1
}

# Bus widths from the abstract's pin names, supplies left out
set widths {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    if {![dict exists $widths $name] || $index > [lindex [dict get $widths $name] 1]} {
        dict set widths $name [list [string tolower [$mterm getIoType]] $index]
    }
}

set netlist $work/chip_$corner.v
set channel [open $netlist w]
puts $channel "module chip ([join [dict keys $widths] {, }]);"
dict for {name entry} $widths {
    lassign $entry direction index
    set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
    puts $channel "    $direction $range$name;"
}
set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
puts $channel "    $level u_macro ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# ======================================================================
# Views
# ======================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(LIB)
read_verilog $netlist
link_design chip

# ======================================================================
# Constraints
# ======================================================================

# The views hold nominal clock-to-output arcs, so the constraints' 5%
# derate applies to the macro as to any cell.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ======================================================================
# Ports against their budgets
# ======================================================================

set budgets [port_budgets $work/chip_$corner.sdc]
write_port_slacks $budgets $work/macro_$corner.txt

set flat_rows {}
set channel [open $::env(FLAT)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 7} {
        dict set flat_rows [lindex $line 0] $line
    }
}
close $channel

set worst(max) {}
set worst(min) {}
set untimed {}
set missing {}
set largest(max) {0.0 -}
set largest(min) {0.0 -}
set channel [open $work/macro_$corner.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 7} continue
    lassign $line port direction clock max_delay min_delay setup hold
    foreach side {max min} slack [list $setup $hold] {
        if {$slack eq {}} {
            lappend untimed "$port ($side)"
            continue
        }
        if {$worst($side) eq {} || $slack < [lindex $worst($side) 0]} {
            set worst($side) [list $slack $port]
        }
        if {![dict exists $flat_rows $port]} {
            lappend missing $port
            continue
        }
        set flat_slack [lindex [dict get $flat_rows $port] [expr {$side eq "max" ? 5 : 6}]]
        if {$flat_slack eq {}} {
            lappend missing "$port ($side)"
            continue
        }
        set difference [expr {$slack - $flat_slack}]
        if {abs($difference) > abs([lindex $largest($side) 0])} {
            set largest($side) [list $difference $port]
        }
    }
}
close $channel

# ======================================================================
# Verdicts
# ======================================================================

puts [format "readback %s: %d budgeted ports" $corner [dict size $budgets]]
verdict [expr {[dict size $budgets] > 0 && [llength $untimed] == 0}] timed \
    "[llength $untimed] budgeted port checks without an arc [lrange $untimed 0 5]"

# The -max delays count from the slow corner and the -min delays from
# the fast one, so setup is judged at the slow corner and hold at the
# fast one. The other check is printed only.
set judged [expr {$corner eq "slow" ? "max" : "min"}]
foreach side {max min} check {setup hold} {
    if {$worst($side) eq {}} {
        verdict 0 $check "no $check slack at any port"
        continue
    }
    lassign $worst($side) slack port
    set note [expr {$side eq $judged ? "" : ", not judged at this corner"}]
    puts [format "readback_%s_%s_slack_ns %.3f (%s%s)" $check $corner $slack $port $note]
    if {$side eq $judged} {
        verdict [expr {$slack >= 0.0}] $check [format "worst port %s slack %.3f ns against the budgets" $check $slack]
    }
}

verdict [expr {[llength $missing] == 0}] flat "[llength $missing] ports without flat timing [lrange $missing 0 5]"
foreach side {max min} label {setup_arc hold_arc} {
    lassign $largest($side) difference port
    puts [format "readback_%s_%s_difference_ns %.3f (%s)" $label $corner $difference $port]
    verdict [expr {abs($difference) <= $tolerance}] $label \
        [format "largest difference from flat timing %.3f ns at %s, tolerance %.3f ns" $difference $port $tolerance]
}

puts "readback $corner: $failed misses"
exit [expr {$failed > 0}]
