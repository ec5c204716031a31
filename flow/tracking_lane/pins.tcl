# ----------------------------------------------------------------------
# pins.tcl              Lane pins along the data flow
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
# West edge: samples from the front end
# ======================================================================

set west_pins [port_names {adc_sample[*] sample_en sample_chan frame_start}]
set_io_pin_constraint -region left:* -pin_names $west_pins
set_io_pin_constraint -group -order -pin_names $west_pins

# ======================================================================
# East edge: the spine, south to north
# ======================================================================

# Results and monitor outputs face the collection registers, the clock
# and test pins sit in the middle, and the broadcast inputs follow.
set result_pins    [port_names {cic_valid cic_phase0[*] cic_freq0[*] cic_phase1[*] cic_freq1[*] lock[*] empty}]
set monitor_pins   [port_names {mon_valid mon_chan mon_frame_start mon_sample[*] mon_residual[*] mon_freq[*]}]
set clock_pins     [port_names {clk_core core_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set control_pins   [port_names {run freq_load freq_load_chan freq_load_value[*]}]
set broadcast_pins [port_names {gain_kp[*] gain_ki[*] lp_shift[*] err_shift[*] lock_level[*] pilot_phase_corr[*] pilot_freq_corr[*]}]

set east_pins [concat $result_pins $monitor_pins $clock_pins $control_pins $broadcast_pins]
set_io_pin_constraint -region right:* -pin_names $east_pins
set_io_pin_constraint -group -order -pin_names $east_pins
