# ----------------------------------------------------------------------
# pins.tcl              Lane pins on the spine edge
# ----------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}

# ======================================================================
# East edge: the spine, south to north
# ======================================================================

# Both lane columns of the derivative face the spine with this edge, so
# the samples come in here too. Results leave toward the collection and
# the decimator in the south, the clock, broadcast, sample and control
# inputs face the lane's spine registers in the middle, and the monitor
# taps leave toward the acquisition engine in the north. The pins are
# spread evenly over the whole edge, about 2.5 tracks apart. The loop
# filter's multipliers settle beside the gain pins, and with those pins
# under the monitor taps they crowded the edge's north end, where the
# lane's global route overflowed at 72% to 75%.
set result_pins    [port_names {cic_valid cic_phase0[*] cic_freq0[*] cic_phase1[*] cic_freq1[*] lock[*] empty}]
set clock_pins     [port_names {clk_core core_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set sample_pins    [port_names {adc_sample[*] sample_en sample_chan frame_start}]
set control_pins   [port_names {run freq_load freq_load_chan freq_load_value[*]}]
set broadcast_pins [port_names {gain_kp[*] gain_ki[*] lp_shift[*] err_shift[*] lock_level[*] pilot_phase_corr[*] pilot_freq_corr[*]}]
set monitor_pins   [port_names {mon_valid mon_chan mon_frame_start mon_sample[*] mon_residual[*] mon_freq[*]}]
set east_pins      [concat $result_pins $clock_pins $broadcast_pins $sample_pins $control_pins $monitor_pins]

if {[llength $east_pins] != [llength [get_ports *]]} {
    utl::error FLW 951 "[llength $east_pins] of [llength [get_ports *]] lane ports have a place on the spine edge."
}

set die      [[ord::get_db_block] getDieArea]
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set die_x1   [expr {[$die xMax] / double($dbu)}]
set die_y1   [expr {[$die yMax] / double($dbu)}]
set pin_end  1.26
set pin_step [expr {($die_y1 - 2 * $pin_end) / ([llength $east_pins] - 1)}]
set pin_y    $pin_end
foreach pin $east_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list $die_x1 $pin_y] -force_to_die_boundary
    set pin_y [expr {$pin_y + $pin_step}]
}
