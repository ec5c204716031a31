# ----------------------------------------------------------------------
# pins.tcl              Top pin placement by edge and interface
# ----------------------------------------------------------------------

proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $port]
        } elseif {[string first "$name\[" $port] == 0} {
            scan [string range $port [string length $name]+1 end] %d index
            lappend bits [list $index $port]
        }
    }
    if {$bits eq {}} {
        utl::error FLW 911 "No port named $name."
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

proc ports_of {names} {
    set ports {}
    foreach name $names {
        lappend ports {*}[port_bits $name]
    }
    return $ports
}

# Spreads ports evenly from one point of an edge to another, the first
# port at the first point.
proc spread_pins {ports edge layer from to} {
    set die   [[ord::get_db_block] getDieArea]
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set at    [expr {$count > 1 ? $from : ($from + $to) / 2.0}]
    foreach port $ports {
        switch $edge {
            west  { set location [list [microns [$die xMin]] $at] }
            east  { set location [list [microns [$die xMax]] $at] }
            south { set location [list $at [microns [$die yMin]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ======================================================================
# West edge, ADC
# ======================================================================

set adc_bits [port_bits adc_sample]
foreach entry $lanes {
    lassign $entry index inst
    lassign [box_of $inst] x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    spread_pins [lrange $adc_bits [expr {14 * $index}] [expr {14 * $index + 13}]] west Metal3 \
        [expr {$y1 - 0.25 * $height}] [expr {$y0 + 0.25 * $height}]
}

set column_top    [lindex [box_of [lindex $lanes 0 1]] 3]
set column_bottom [lindex [box_of [lindex $lanes end 1]] 1]
set valid_y [expr {($column_top + $column_bottom) / 2.0}]
spread_pins [port_bits adc_valid] west Metal3 $valid_y $valid_y

# ======================================================================
# East edge, APB and status
# ======================================================================

set fifo_top    [box_of $macro(fifo_low)]
set fifo_bottom [box_of $macro(fifo_high)]
set sum_top     [box_of $macro(fir_sum2)]

set apb_ports [ports_of {psel penable pwrite paddr pwdata pclk presetn prdata pready pslverr irq}]
spread_pins $apb_ports east Metal3 [expr {[lindex $fifo_top 1] - 2.0}] [expr {[lindex $fifo_bottom 3] + 2.0}]

set status_ports [ports_of {status_lock status_acq_busy status_overflow status_idle}]
spread_pins $status_ports east Metal3 [expr {[lindex $fifo_bottom 1] - 2.0}] [expr {[lindex $sum_top 3] + 2.0}]

# ======================================================================
# South edge, clock, reset, time sync and test
# ======================================================================

set spine_x0 [expr {$lane_x1 + 10.0}]
set spine_x1 [expr {[lindex [box_of $macro(fir_coef)] 0] - $sram_halo - 10.0}]
set south_ports [ports_of {scan_in scan_en test_mode clk_core core_rst_n time_sync scan_out}]
spread_pins $south_ports south Metal2 $spine_x0 $spine_x1
