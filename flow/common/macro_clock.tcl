# ----------------------------------------------------------------------
# macro_clock.tcl       SRAM clock pins against their read registers
# ----------------------------------------------------------------------

# A macro clock pin may stand at most 0.1 ns after its earliest read
# flip-flop (specification, clock budget). On the routed 6-channel top
# the SRAM pins arrived up to 0.18 ns later against their readers than
# the tree's estimate had them, so the tree aims each pin 0.12 ns ahead
# of its earliest reader and acts on any pin less than 0.05 ns ahead. The
# tree builder gives each SRAM clock pin a leaf buffer of its own, so
# that buffer moves onto another net of the same gated branch, reached
# through clock buffers alone so that no other gate's enable comes to
# act on the macro. Each move is timed, and the net that brings the pin
# nearest the aim is kept.
set ::macro_clock_aim     -0.12
set ::macro_clock_trigger -0.05
set ::macro_clock_fanout  8

source [file join [file dirname [info script]] macro_readers.tcl]

proc ::macro_clock_is_buffer {cell} {
    string match "sg13g2_buf_*" [get_property $cell ref_name]
}

# The nets of a gated branch, from its top net down through clock buffers
proc ::macro_clock_top {net} {
    while 1 {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0 || ![::macro_clock_is_buffer [get_cells -of_objects $driver]]} {
            return $net
        }
        set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
    }
}

proc ::macro_clock_branch {top} {
    set nets [list $top]
    set front [list $top]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[::macro_clock_is_buffer $cell]} {
                    set out [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/X]]
                    if {$out ne ""} {
                        lappend nets $out
                        lappend next $out
                    }
                }
            }
        }
        set front $next
    }
    return $nets
}

proc ::macro_clock_offset {pin readers} {
    set earliest 1e9
    foreach reader $readers {
        set earliest [expr {min($earliest, [get_property [get_pins $reader] arrival_max_rise])}]
    }
    expr {[get_property [get_pins $pin] arrival_max_rise] - $earliest}
}

# ======================================================================
# Late macro pins
# ======================================================================

set block [ord::get_db_block]
set moves 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![get_property $pin is_clock] || ![::macro_clock_on_core $pin]} {
            continue
        }
        set pin_name [get_full_name $pin]
        set readers [::macro_clock_readers $pin]
        if {[llength $readers] == 0} {
            continue
        }
        set before [::macro_clock_offset $pin_name $readers]
        if {$before <= $::macro_clock_trigger} {
            puts [format "macro_clock %s %+.3f ns after its earliest reader, kept" $pin_name $before]
            continue
        }

        # The pin's own leaf buffer is the one that moves
        set leaf_net [get_nets -of_objects $pin]
        set leaf_driver [get_pins -of_objects $leaf_net -filter "direction == output"]
        set leaf_buffer [get_cells -of_objects $leaf_driver]
        if {![::macro_clock_is_buffer $leaf_buffer]
            || [llength [get_pins -of_objects $leaf_net -filter "direction == input"]] != 1} {
            puts [format "macro_clock %s %+.3f ns after its earliest reader, no leaf buffer of its own" $pin_name $before]
            continue
        }
        set input [$block findITerm "[get_full_name $leaf_buffer]/A"]
        set home  [[$input getNet] getName]
        set top   [get_full_name [::macro_clock_top [get_nets $home]]]

        # Candidates are ranked by the pin's arrival that each would
        # give, its arrival now less the leaf buffer's input arrival plus
        # the candidate's, and the six nearest the earliest reader are
        # timed
        set earliest [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $before}]
        set stage [expr {[get_property [get_pins $pin_name] arrival_max_rise]
                         - [get_property [get_pins [get_full_name $leaf_buffer]/A] arrival_max_rise]}]
        set ranked {}
        foreach net [::macro_clock_branch [get_nets $top]] {
            set name [get_full_name $net]
            set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {$name eq $home || $name eq [get_full_name $leaf_net] || [llength $sinks] == 0
                || [llength $sinks] >= $::macro_clock_fanout} {
                continue
            }
            set predicted [expr {[get_property [lindex $sinks 0] arrival_max_rise] + $stage - $earliest - $::macro_clock_aim}]
            lappend ranked [list [expr {abs($predicted)}] $name]
        }
        set best_net    $home
        set best_offset $before
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
            set name [lindex $entry 1]
            $input disconnect
            $input connect [$block findNet $name]
            estimate_parasitics -placement
            set offset [::macro_clock_offset $pin_name $readers]
            if {abs($offset - $::macro_clock_aim) < abs($best_offset - $::macro_clock_aim)} {
                set best_net    $name
                set best_offset $offset
            }
            $input disconnect
            $input connect [$block findNet $home]
        }
        if {$best_net ne $home} {
            $input disconnect
            $input connect [$block findNet $best_net]
            incr moves
        }
        estimate_parasitics -placement
        puts [format "macro_clock %s %+.3f ns after its earliest reader, now %+.3f ns on %s" \
            $pin_name $before [::macro_clock_offset $pin_name $readers] $best_net]
    }
}
puts "macro_clock: $moves leaf buffers moved"
