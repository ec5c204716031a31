# ----------------------------------------------------------------------
# macro_readers.tcl     Read flip-flops of each SRAM clock pin
# ----------------------------------------------------------------------

proc ::macro_clock_on_core {pin} {
    set clocks [get_property $pin clocks]
    expr {[llength $clocks] > 0 && "clk_core" in [get_name $clocks]}
}

proc ::macro_clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    return ""
}

# Read registers: those that the port's read data reaches through up to
# eight cells of logic, as the flat clock check traces them
proc ::macro_clock_readers {pin} {
    set macro [get_cells -of_objects $pin]
    set port  [string index [get_name $pin] 0]
    set front [get_pins -of_objects $macro -filter "direction == output && name =~ ${port}_DOUT*"]
    set readers {}
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} {
                continue
            }
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell  [get_cells -of_objects $load]
                set clock [::macro_clock_pin_of $cell]
                if {$clock ne ""} {
                    if {[::macro_clock_on_core $clock]} {
                        lappend readers [get_full_name $clock]
                    }
                } else {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set front $next
    }
    lsort -unique $readers
}
