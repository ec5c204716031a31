# ----------------------------------------------------------------------
# pins.tcl              Derivative pin placement by edge and interface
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
        utl::error FLW 941 "No port named $name."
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

# Channel order runs north to south. Each row of lanes gets the bits of
# its two lanes beside it, the even lane's in the upper half.
set adc_bits [port_bits adc_sample]
foreach entry $lanes {
    lassign $entry index inst
    set row_lane [lindex $lanes [expr {$index - $index % 2}] 1]
    lassign [box_of $row_lane] x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    if {$index % 2 == 0} {
        set from [expr {$y1 - 0.10 * $height}]
        set to   [expr {$y1 - 0.40 * $height}]
    } else {
        set from [expr {$y0 + 0.40 * $height}]
        set to   [expr {$y0 + 0.10 * $height}]
    }
    spread_pins [lrange $adc_bits [expr {14 * $index}] [expr {14 * $index + 13}]] west Metal3 $from $to
}

set valid_y [expr {($lane_y0 + $lane_top) / 2.0}]
spread_pins [port_bits adc_valid] west Metal3 $valid_y $valid_y

# ======================================================================
# East edge, APB and status
# ======================================================================

# APB beside the north channel and the north-east corner, above the FIFO
# pair that stands against the east edge, and the status outputs beside
# the south channel
set fifo_box [box_of $macro(fifo_high)]
set apb_ports [ports_of {psel penable pwrite paddr pwdata pclk presetn prdata pready pslverr irq}]
spread_pins $apb_ports east Metal3 [expr {$core_y1 - 4.0}] [expr {[lindex $fifo_box 3] + $sram_halo}]

set status_ports [ports_of {status_lock status_acq_busy status_overflow status_idle}]
spread_pins $status_ports east Metal3 [expr {$lane_y0 - 4.0}] [expr {$core_y0 + 4.0}]

# ======================================================================
# South edge, clock, reset, time sync and test
# ======================================================================

set south_ports [ports_of {scan_in scan_en test_mode clk_core core_rst_n time_sync scan_out}]
spread_pins $south_ports south Metal2 [expr {$south_gap_x0 + 10.0}] [expr {$south_gap_x1 - 10.0}]
