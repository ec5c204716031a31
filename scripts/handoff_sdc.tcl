# ----------------------------------------------------------------------
# handoff_sdc.tcl       Stand-alone constraints with port delays as numbers
# ----------------------------------------------------------------------

# Usage: tclsh handoff_sdc.tcl MODE_SDC SLOW_REFERENCES FAST_REFERENCES OUT_SDC CORNER

proc fail {message} {
    puts "FAIL handoff_sdc: $message"
    exit 1
}

if {[llength $argv] != 5} {
    fail "give the mode's constraints, the slow and fast reference arrivals, the output file and the corner"
}
lassign $argv sdc_file slow_file fast_file out_file out_corner
if {$out_corner ni {slow fast}} {
    fail "corner $out_corner is neither slow nor fast"
}

foreach file [list $sdc_file $slow_file $fast_file] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "no input $file"
    }
}

# ======================================================================
# Reference arrivals
# ======================================================================

# arrival(NAME,CORNER,EDGE), clocks(NAME) and pins(NAME,CORNER)
foreach {file corner} [list $slow_file slow $fast_file fast] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        lassign $line name clock pin file_corner early late
        if {$file_corner ne $corner || ![string is double -strict $early] || ![string is double -strict $late]} {
            fail "unreadable line in $file: $line"
        }
        set clocks($name)                $clock
        set pins($name,$corner)          $pin
        set arrival($name,$corner,early) $early
        set arrival($name,$corner,late)  $late
    }
    close $channel
}

# Each corner gets constraints of its own, because the clock arrives
# about 1 ns later at the slow corner than at the fast one. An input is
# launched at the late arrival for setup and the early one for hold. An
# output is captured at the early arrival for setup and the late one for
# hold, so its delay drops by that arrival. The timer takes a reference
# pin's arrival the same way, so only the common-path credit of the
# output paths is lost.
proc resolve {name direction side budget} {
    upvar #0 arrival arrival out_corner corner
    if {![info exists arrival($name,$corner,early)]} {
        fail "no $corner arrival for $name"
    }
    if {$direction eq "input"} {
        set edge  [expr {$side eq "max" ? "late" : "early"}]
        set value [expr {$budget + $arrival($name,$corner,$edge)}]
    } else {
        set edge  [expr {$side eq "max" ? "early" : "late"}]
        set value [expr {$budget - $arrival($name,$corner,$edge)}]
    }

    # Rounded to the picosecond toward the tighter check
    set picoseconds [expr {$side eq "max" ? ceil($value * 1000.0 - 1e-6) : floor($value * 1000.0 + 1e-6)}]
    return [format %.3f [expr {$picoseconds / 1000.0}]]
}

# ======================================================================
# Constraints
# ======================================================================

set channel [open $sdc_file]
set lines   [split [read $channel] \n]
close $channel

set names [array names clocks]
set output {}
set resolved 0
foreach line $lines {
    if {[regexp {^# \S+\.sdc\s+(.*)$} $line -> description]} {
        lappend output [format "# %-21s %s" [file tail $out_file] "$description, $out_corner corner"]
        continue
    }
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        lappend output "# Port delays count from each clock's edge at its port. Each is the"
        lappend output "# budget moved by the clock arrival (ns) at the register nearest the"
        lappend output "# mean arrival of the routed layout at the $out_corner corner, for which"
        lappend output "# alone these constraints hold."
        lappend output [format "#   %-9s %-6s %-44s %7s %7s" clock corner register early late]
        foreach name [lsort $names] {
            lappend output [format "#   %-9s %-6s %-44s %7.3f %7.3f" $clocks($name) $out_corner $pins($name,$out_corner) \
                $arrival($name,$out_corner,early) $arrival($name,$out_corner,late)]
        }
        continue
    }
    if {[regexp {^(\s*set\s+(\w+)\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head name clock]} {
        if {![info exists clocks($name)] || $clocks($name) ne $clock} {
            fail "no reference arrival for $name ($clock)"
        }
        lappend output "$head\{-clock $clock\}"
        continue
    }
    if {[regexp {^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+)([-0-9.]+)(\s.*)$} $line -> head direction name side budget tail]} {
        if {![info exists clocks($name)]} {
            fail "$name is not set from at_mean_arrival: $line"
        }
        lappend output "$head[resolve $name $direction $side $budget]$tail"
        incr resolved
        continue
    }
    foreach name $names {
        if {[string first "\$$name" $line] >= 0} {
            fail "unresolved use of \$$name: $line"
        }
    }
    lappend output $line
}

set text [join $output \n]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff sdc.tcl -reference_pin} {
    if {[string first $word $text] >= 0} {
        fail "$word is left in the constraints"
    }
}
if {$resolved == 0} {
    fail "no port delay resolved in $sdc_file"
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "handoff_sdc: $resolved port delays resolved into $out_file"
