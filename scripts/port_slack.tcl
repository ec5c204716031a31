# ----------------------------------------------------------------------
# port_slack.tcl        Worst slack at each budgeted port
# ----------------------------------------------------------------------

# Ports with an input or output delay, as the constraints were read:
# {port {direction clock max min}}
proc port_budgets {scratch} {
    write_sdc $scratch
    set channel [open $scratch]
    set text [read $channel]
    close $channel

    set budgets {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        if {![regexp {^set_(input|output)_delay\s+([-0-9.]+)\s.*-clock \[get_clocks \{?(\w+)\}?\]} $line -> direction value clock]} {
            continue
        }
        if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port] && ![regexp {\[get_ports (\S+)\]\s*$} $line -> port]} {
            error "port_budgets: no single port in: $line"
        }
        set sides {}
        if {[regexp {\s-max\s} $line]} { lappend sides max }
        if {[regexp {\s-min\s} $line]} { lappend sides min }
        if {$sides eq {}} { set sides {max min} }
        if {![dict exists $budgets $port]} {
            dict set budgets $port [dict create direction $direction clock $clock max {} min {}]
        }
        foreach side $sides {
            dict set budgets $port $side $value
        }
    }
    return $budgets
}

# Worst slack of the paths through one port, empty where none is timed
proc port_slack {port direction side} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# One line a port: port direction clock max_delay min_delay setup hold
proc write_port_slacks {budgets file} {
    set channel [open $file w]
    foreach port [lsort -dictionary [dict keys $budgets]] {
        set budget [dict get $budgets $port]
        set object [get_ports [list $port]]
        set row [list $port [dict get $budget direction] [dict get $budget clock] \
                     [dict get $budget max] [dict get $budget min]]
        foreach side {max min} {
            lappend row [port_slack $object [dict get $budget direction] $side]
        }
        puts $channel $row
    }
    close $channel
}
