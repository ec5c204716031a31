# ----------------------------------------------------------------------
# lane_path_clock.tcl   Lane path registers to the lane mean arrival
# ----------------------------------------------------------------------

# The lane is a macro here, so the mean arrival of its registers is its
# clock pin's arrival plus its own mean insertion, measured on the
# routed lane at the slow corner.
set lane_insertion $::env(LANE_MEAN_INSERTION)
if {![string is double -strict $lane_insertion]} {
    error "lane_path_clock: LANE_MEAN_INSERTION is not a number: '$lane_insertion'"
}
set lane_path_target 0.15
set lane_path_radius 150.0
set slow_library     [get_name [get_libs *stdcell_slow*]]

# ======================================================================
# Top registers on lane paths
# ======================================================================

set lanes [get_cells -quiet -filter "ref_name == tracking_lane" *]
if {[llength $lanes] == 0} {
    error "lane_path_clock: no tracking_lane macro in the design"
}

proc on_core_clock {pin} {
    set clocks [get_property $pin clocks]
    expr {[llength $clocks] > 0 && "clk_core" in [get_name $clocks]}
}

set top_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref ne "tracking_lane" && ![string match "RM_IHPSG13_*" $ref] && [on_core_clock $pin]} {
        dict set top_clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
}

set lane_outputs {}
set lane_inputs  {}
foreach lane $lanes {
    lappend lane_outputs {*}[get_pins -of_objects $lane -filter "direction == output"]
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
        if {[get_name $pin] ne "clk_core"} {
            lappend lane_inputs $pin
        }
    }
}

# Fan-out and fan-in stop at register data pins, so the registers found
# reach a lane pin through logic alone.
set path_registers {}
foreach pin [concat [get_fanout -flat -endpoints_only -from $lane_outputs] \
                    [get_fanin -flat -startpoints_only -to $lane_inputs]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $top_clock_pins $cell]} {
        dict set path_registers $cell [dict get $top_clock_pins $cell]
    }
}
if {[dict size $path_registers] == 0} {
    error "lane_path_clock: no top register found on a lane path"
}

# Hook scripts run inside a procedure, so the values that the procedures
# below read are made global
foreach name {lanes lane_insertion path_registers lane_path_target} {
    set ::$name [set $name]
}

# ======================================================================
# Offsets against the lane mean
# ======================================================================

proc lane_path_offsets {} {
    global lanes lane_insertion path_registers
    set total 0.0
    foreach lane $lanes {
        set total [expr {$total + [get_property [get_pins [get_full_name $lane]/clk_core] arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $lanes] + $lane_insertion}]
    set offsets {}
    dict for {cell pin} $path_registers {
        dict set offsets $cell [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}]
    }
    list $mean $offsets
}

proc report_lane_paths {stage} {
    global lane_path_target
    lassign [lane_path_offsets] mean offsets
    set values [dict values $offsets]
    set early 0
    set late  0
    foreach value $values {
        if {$value < -$lane_path_target} {
            incr early
        } elseif {$value > $lane_path_target} {
            incr late
        }
    }
    puts [format "lane_path_clock %-6s %d registers, lane mean %.3f ns, offsets %+.3f to %+.3f ns, %d early and %d late beyond %.2f ns" \
        $stage [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        $early $late $lane_path_target]
    return $offsets
}

set offsets [report_lane_paths before]

# ======================================================================
# Lane clock pins
# ======================================================================

# When the lane path registers sit late as a group, every lane clock pin
# gets a buffer, and the size that centres the group best is kept. The
# per-register steps below then take only the outliers.
set values [dict values $offsets]
set centre [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
set lane_buffer ""
if {$centre > $lane_path_target / 2} {
    set lane_buffers {}
    foreach lane $lanes {
        set name lane_clock_delay_[llength $lane_buffers]
        insert_buffer -buffer_cell $slow_library/sg13g2_buf_1 -load_pins [get_pins [get_full_name $lane]/clk_core] \
            -buffer_name $name -net_name $name
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $lane]/clk_core]] -filter "direction == output"]
        lappend lane_buffers [get_full_name [get_cells -of_objects $driver]]
    }
    estimate_parasitics -placement
    set best_worst ""
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1} {
        foreach buffer $lane_buffers {
            replace_cell $buffer $slow_library/$master
        }
        lassign [lane_path_offsets] mean trial
        set trial_values [dict values $trial]
        set worst [expr {max(-[tcl::mathfunc::min {*}$trial_values], [tcl::mathfunc::max {*}$trial_values])}]
        if {$best_worst eq "" || $worst < $best_worst} {
            set lane_buffer $master
            set best_worst  $worst
        }
    }
    foreach buffer $lane_buffers {
        replace_cell $buffer $slow_library/$lane_buffer
    }
    estimate_parasitics -placement
    set offsets [report_lane_paths lanes]
    puts "lane_path_clock: [llength $lane_buffers] lane clock pins behind $lane_buffer"
}

# ======================================================================
# Late registers to an earlier net
# ======================================================================

# A register may only move within the buffers below its own clock gate
# or inverter, so the nets tried are those above its leaf up to that
# cell, and the other leaves below it.
proc clock_driver {net} {
    get_pins -quiet -of_objects $net -filter "direction == output"
}

proc is_clock_buffer {cell} {
    string match "sg13g2_buf_*" [get_property $cell ref_name]
}

proc clock_ancestors {net} {
    set nets {}
    set driver [clock_driver $net]
    while {[llength $driver] > 0 && [is_clock_buffer [get_cells -of_objects $driver]]} {
        set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
        lappend nets [get_full_name $net]
        set driver [clock_driver $net]
    }
    return $nets
}

proc location {cell} {
    [[ord::get_db_block] findInst $cell] getLocation
}

proc lane_path_misses {} {
    global lane_path_target
    lassign [lane_path_offsets] mean offsets
    set worst 0.0
    set count 0
    foreach value [dict values $offsets] {
        set worst [expr {max($worst, abs($value))}]
        if {abs($value) > $lane_path_target} {
            incr count
        }
    }
    list $worst $count
}

lassign [lane_path_offsets] lane_mean
set late_groups {}
dict for {cell offset} $offsets {
    if {$offset > $lane_path_target} {
        set pin [dict get $path_registers $cell]
        dict lappend late_groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
}

set leaves_by_top {}
if {[dict size $late_groups] > 0} {
    dict for {cell pin} $top_clock_pins {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        set top [lindex [concat $net [clock_ancestors [get_nets $net]]] end]
        dict lappend leaves_by_top $top $net
    }
    dict for {top nets} $leaves_by_top {
        dict set leaves_by_top $top [lsort -unique $nets]
    }
}

# A late leaf first gets a stronger buffer, then takes its buffer up
# one level onto the net above its parent, and failing both its late
# pins go to a net nearer the root. Each change is timed and kept only
# if fewer registers miss the target and the worst offset grows no
# larger, because the added load also slows the other sinks of the
# net above.
proc move_pins {pins net} {
    set block [ord::get_db_block]
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        $iterm disconnect
        $iterm connect [$block findNet $net]
    }
}

set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block  [ord::get_db_block]
set radius [expr {round($lane_path_radius * [$block getDbUnitsPerMicron])}]
set changes {}
set kept 0
dict for {leaf pins} $late_groups {
    set ancestors [clock_ancestors [get_nets $leaf]]
    set top [lindex [concat $leaf $ancestors] end]
    set candidates {}
    if {[llength $ancestors] >= 1} {
        set buffer [get_full_name [get_cells -of_objects [clock_driver [get_nets $leaf]]]]
        set size   [get_property [get_cells $buffer] ref_name]
        foreach larger [lrange $clock_buffers [expr {[lsearch $clock_buffers $size] + 1}] end] {
            lappend candidates [list resized \
                [list replace_cell $buffer $slow_library/$larger] [list replace_cell $buffer $slow_library/$size]]
        }
    }
    if {[llength $ancestors] >= 2} {
        lappend candidates [list lifted \
            [list move_pins $buffer/A [lindex $ancestors 1]] [list move_pins $buffer/A [lindex $ancestors 0]]]
    }

    lassign [location [get_full_name [get_cells -of_objects [get_pins [lindex $pins 0]]]]] x y
    set nearest {}
    foreach net [concat $ancestors [dict get $leaves_by_top $top]] {
        set driver [clock_driver [get_nets $net]]
        if {$net eq $leaf || [llength $driver] == 0} {
            continue
        }
        set estimate [expr {[get_property $driver arrival_max_rise] - $lane_mean}]
        lassign [location [get_full_name [get_cells -of_objects $driver]]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {abs($estimate) <= $lane_path_target && $distance <= $radius} {
            lappend nearest [list $distance $net]
        }
    }
    foreach entry [lrange [lsort -integer -index 0 $nearest] 0 2] {
        lappend candidates [list moved [list move_pins $pins [lindex $entry 1]] [list move_pins $pins $leaf]]
    }

    lassign [lane_path_misses] worst count
    set done ""
    foreach candidate $candidates {
        lassign $candidate kind change undo
        eval $change
        estimate_parasitics -placement
        lassign [lane_path_misses] new_worst new_count
        if {$new_count < $count && $new_worst <= $worst} {
            set done $kind
            break
        }
        eval $undo
    }
    if {$done eq ""} {
        incr kept [llength $pins]
    } else {
        dict incr changes $done
    }
}
estimate_parasitics -placement
puts "lane_path_clock: late leaves changed [expr {[dict size $changes] ? [join $changes] : 0}], $kept late registers left in place"

# ======================================================================
# Early registers behind a delay
# ======================================================================

# The early pins of one leaf net share one buffer, and the cell that
# leaves the group nearest the mean is kept. Taking pins off a leaf net
# speeds up the sinks left on it, so the pass is repeated on the new
# offsets.
set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
lassign [lane_path_offsets] lane_mean
set inserted {}
set index 0
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set early_groups {}
    dict for {cell offset} [lindex [lane_path_offsets] 1] {
        if {$offset < -$lane_path_target} {
            set pin [dict get $path_registers $cell]
            dict lappend early_groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
        }
    }
    if {[dict size $early_groups] == 0} {
        break
    }

    dict for {net pins} $early_groups {
        set name lane_path_delay_$index
        insert_buffer -buffer_cell $slow_library/[lindex $ladder 0] -load_pins [get_pins $pins] \
            -buffer_name $name -net_name $name
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]
        set buffer [get_full_name [get_cells -of_objects $driver]]
        set best_cell  ""
        set best_worst ""
        foreach master $ladder {
            replace_cell $buffer $slow_library/$master
            set worst [tcl::mathfunc::max {*}[lmap pin $pins {
                expr {abs([get_property [get_pins $pin] arrival_max_rise] - $lane_mean)}
            }]]
            if {$best_worst eq "" || $worst < $best_worst} {
                set best_cell  $master
                set best_worst $worst
            }
        }
        replace_cell $buffer $slow_library/$best_cell
        dict incr inserted $best_cell
        incr index
    }
}
puts "lane_path_clock: $index delays for early registers [join $inserted]"

estimate_parasitics -placement
report_lane_paths after
