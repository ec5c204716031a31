# ----------------------------------------------------------------------
# flat_clock.tcl        clk_core insertion and skew across both levels
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# ======================================================================
# Limits
# ======================================================================

set limits {
    insertion          3.00
    skew               0.60
    lane_pin           1.50
    lane_insertion     1.40
    lane_skew          0.25
    top_insertion      2.90
    top_to_lane        0.30
    lane_pin_spread    0.35
    macro_to_reader    0.10
    lane_path_to_mean  0.25
}
if {[info exists ::env(CLOCK_LIMITS)]} {
    set limits [dict merge $limits $::env(CLOCK_LIMITS)]
}

# ======================================================================
# Sinks
# ======================================================================

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc on_core_clock {pin} {
    set clocks [get_property $pin clocks]
    expr {[llength $clocks] > 0 && "clk_core" in [get_name $clocks]}
}

proc pattern_of {name} {
    string map {[ \\[ ] \\]} $name
}

set lane_names [lmap lane $lanes {get_full_name $lane}]
foreach name $lane_names {
    dict set lane_arrivals $name {}
}
set top_arrivals   {}
set macro_arrivals {}
set top_clock_pins {}

foreach pin [all_registers -clock_pins] {
    if {![on_core_clock $pin]} {
        continue
    }
    set name [get_full_name $pin]
    set owner ""
    foreach lane $lane_names {
        if {[string first "$lane/" $name] == 0} {
            set owner $lane
            break
        }
    }
    if {$owner eq ""} {
        lappend top_arrivals [arrival $pin]
        dict set top_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    } else {
        dict lappend lane_arrivals $owner [arrival $pin]
    }
}

set macro_pins {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock] && [on_core_clock $pin]} {
            lappend macro_arrivals [arrival $pin]
            lappend macro_pins $pin
        }
    }
}

# ======================================================================
# Read flip-flops of each macro
# ======================================================================

# The read flip-flops of a macro clock pin are the clk_core registers
# that its port's read data reaches through buffers and delay cells.
# The two-port FIFO macros only write on clk_core, so their clk_core
# pins have none.
proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    return ""
}

proc readers {pin} {
    set macro [get_cells -of_objects $pin]
    set port  [string index [get_name $pin] 0]
    set front {}
    foreach out [get_pins -of_objects $macro -filter "direction == output"] {
        if {[string match "${port}_DOUT*" [get_name $out]]} {
            lappend front $out
        }
    }
    set clocks {}
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} {
                continue
            }
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set clock [clock_pin_of $cell]
                if {$clock ne ""} {
                    if {[on_core_clock $clock]} {
                        dict set clocks [get_full_name $clock] $clock
                    }
                } else {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set front $next
    }
    dict values $clocks
}

set macro_readers {}
foreach pin $macro_pins {
    set reader_arrivals [lmap clock [readers $pin] {arrival $clock}]
    dict set macro_readers [get_full_name $pin] [list [arrival $pin] $reader_arrivals]
}

# A lane's clock pin is taken at the first cells that its clock net
# reaches inside the lane.
foreach lane $lane_names {
    set first {}
    foreach pin [get_pins -of_objects [get_nets [pattern_of $lane]/clk_core]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend first [arrival $pin]
        }
    }
    dict set lane_pins $lane [tcl::mathfunc::min {*}$first]
}

# ======================================================================
# Top registers on lane paths
# ======================================================================

# Fan-in and fan-out stop at register data pins, so the endpoints past
# a lane output and the startpoints before a lane input are exactly the
# registers that reach the lane through logic alone. The lane clock pin
# is left out, because its fan-in is the tree and its gate.
set lane_outputs {}
set lane_inputs  {}
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        switch [get_property $pin direction] {
            output  { lappend lane_outputs $pin }
            input   {
                if {[get_name $pin] ne "clk_core"} {
                    lappend lane_inputs $pin
                }
            }
        }
    }
}

set path_registers {}
foreach pin [get_fanout -flat -endpoints_only -from $lane_outputs] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $top_clock_pins $cell]} {
        dict set path_registers $cell [dict get $top_clock_pins $cell]
    }
}
foreach pin [get_fanin -flat -startpoints_only -to $lane_inputs] {
    set cell [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $top_clock_pins $cell]} {
        dict set path_registers $cell [dict get $top_clock_pins $cell]
    }
}

# ======================================================================
# Figures
# ======================================================================

set misses 0
proc judge {name value limit detail} {
    global misses corner
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts [format "%s flat_clock %s %-17s %6.3f ns  limit %5.2f ns  %s" $verdict $corner $name $value $limit $detail]
}

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set lane_all {}
dict for {lane values} $lane_arrivals {
    lappend lane_all {*}$values
}
set all [concat $lane_all $top_arrivals $macro_arrivals]
lassign [span $all] all_min all_max
lassign [span $lane_all] lane_min lane_max

puts [format "flat_clock %s sinks: %d lane registers, %d top registers, %d macro clock pins" \
    $corner [llength $lane_all] [llength $top_arrivals] [llength $macro_arrivals]]

judge insertion $all_max [dict get $limits insertion] "every clk_core sink"
judge skew [expr {$all_max - $all_min}] [dict get $limits skew] [format "%.3f to %.3f ns" $all_min $all_max]

dict for {lane values} $lane_arrivals {
    lassign [span $values] low high
    set pin [dict get $lane_pins $lane]
    judge lane_pin $pin [dict get $limits lane_pin] $lane
    judge lane_insertion [expr {$high - $pin}] [dict get $limits lane_insertion] "$lane, pin to register"
    judge lane_skew [expr {$high - $low}] [dict get $limits lane_skew] $lane
}

foreach {group values} [list top $top_arrivals macro $macro_arrivals] {
    lassign [span $values] low high
    judge top_insertion $high [dict get $limits top_insertion] "$group sinks"
    set apart [expr {max($lane_min - $low, $high - $lane_max, 0.0)}]
    judge top_to_lane $apart [dict get $limits top_to_lane] \
        [format "%s sinks %.3f to %.3f ns, lane registers %.3f to %.3f ns" $group $low $high $lane_min $lane_max]
}

# Top registers on lane paths against the lane registers' mean arrival
set lane_mean [expr {[tcl::mathop::+ {*}$lane_all] / double([llength $lane_all])}]
set worst_offset 0.0
set worst_name   ""
set beyond {early_0.20 0 late_0.20 0 early_0.25 0 late_0.25 0}
dict for {cell pin} $path_registers {
    set offset [expr {[arrival $pin] - $lane_mean}]
    foreach edge {0.20 0.25} {
        if {abs($offset) > $edge} {
            dict incr beyond [expr {$offset < 0 ? "early" : "late"}]_$edge
        }
    }
    if {abs($offset) >= abs($worst_offset)} {
        set worst_offset $offset
        set worst_name   $cell
    }
}
if {[dict size $path_registers] == 0} {
    puts "FAIL flat_clock $corner lane_path_to_mean no top register found on a lane path"
    incr misses
} else {
    puts [format "flat_clock %s lane paths: %d registers, beyond 0.20 ns %d early %d late, beyond 0.25 ns %d early %d late" \
        $corner [dict size $path_registers] [dict get $beyond early_0.20] [dict get $beyond late_0.20] \
        [dict get $beyond early_0.25] [dict get $beyond late_0.25]]
    judge lane_path_to_mean [expr {abs($worst_offset)}] [dict get $limits lane_path_to_mean] \
        [format "%d registers, lane mean %.3f ns, worst %s %+.3f ns" \
        [dict size $path_registers] $lane_mean $worst_name $worst_offset]
}

lassign [span [dict values $lane_pins]] pin_min pin_max
judge lane_pin_spread [expr {$pin_max - $pin_min}] [dict get $limits lane_pin_spread] \
    [format "%d lane clock pins %.3f to %.3f ns" [dict size $lane_pins] $pin_min $pin_max]

# A macro pin is judged against its earliest read flip-flop
set judged 0
dict for {name entry} $macro_readers {
    lassign $entry pin_arrival reader_arrivals
    if {[llength $reader_arrivals] == 0} {
        puts [format "flat_clock %s macro pin %s: no clk_core read flip-flops" $corner $name]
        continue
    }
    incr judged
    lassign [span $reader_arrivals] low high
    judge macro_to_reader [expr {$pin_arrival - $low}] [dict get $limits macro_to_reader] \
        [format "%s at %.3f ns, %d read flip-flops %.3f to %.3f ns" $name $pin_arrival [llength $reader_arrivals] $low $high]
}

# Single-port macros are read on clk_core, so finding no reader at all
# means the tracing failed.
if {$judged == 0} {
    puts "FAIL flat_clock $corner macro_to_reader no macro read flip-flops found"
    incr misses
}

puts "flat_clock $corner: $misses misses"
exit [expr {$misses > 0}]
