# ----------------------------------------------------------------------
# flat_clock.tcl        clk_core insertion and skew across both levels
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# ======================================================================
# Limits
# ======================================================================

set limits {
    insertion        3.00
    skew             0.60
    lane_pin         1.50
    lane_insertion   1.40
    lane_skew        0.25
    top_insertion    2.90
    top_to_lane      0.30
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
    } else {
        dict lappend lane_arrivals $owner [arrival $pin]
    }
}

foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock] && [on_core_clock $pin]} {
            lappend macro_arrivals [arrival $pin]
        }
    }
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
# Figures
# ======================================================================

set misses 0
proc judge {name value limit detail} {
    global misses corner
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts [format "%s flat_clock %s %-15s %6.3f ns  limit %5.2f ns  %s" $verdict $corner $name $value $limit $detail]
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

puts "flat_clock $corner: $misses misses"
exit [expr {$misses > 0}]
