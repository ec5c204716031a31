# ----------------------------------------------------------------------
# tracking_lane.shift.sdc Tracking lane constraints, scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Clock
# ======================================================================

create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ======================================================================
# Mode
# ======================================================================

# Shift enabled, clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ======================================================================
# Port environment
# ======================================================================

# The driving cell is left out when the lane's timing views are written,
# because the top times its own drivers into the lane's pins.
if {![info exists ::env(LANE_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Data nets are held to 15% of the core period (1.0 ns). Clock nets
# switch far faster and are held by sign-off's clock-slew limit.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# ======================================================================
# Inputs from the top's spine
# ======================================================================

# Every input comes from a top register beside the lane and is
# registered again at the lane boundary. The top keeps 2.5 ns of the
# cycle for its flip-flop, the wire to the pin and the skew between the
# levels, and leaves the rest to the lane.
set sample_inputs [get_ports {adc_sample[*] sample_en sample_chan frame_start}]
set_input_delay {*}$core_outside -max 2.5 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

set control_inputs [get_ports {run freq_load freq_load_chan freq_load_value[*]}]
set_input_delay {*}$core_outside -max 2.5 $control_inputs
set_input_delay {*}$core_outside -min 0.0 $control_inputs

set broadcast_inputs [get_ports {gain_kp[*] gain_ki[*] lp_shift[*] err_shift[*] lock_level[*] pilot_phase_corr[*] pilot_freq_corr[*]}]
set_input_delay {*}$core_outside -max 2.5 $broadcast_inputs
set_input_delay {*}$core_outside -min 0.0 $broadcast_inputs

# ======================================================================
# Outputs to the top's spine
# ======================================================================

# Outputs leave flip-flops. The top collects them through wide
# multiplexers that span the lane column, so it keeps 4.0 ns of the
# cycle and the lane has the rest for its register and the wire out.
set monitor_outputs [get_ports {mon_valid mon_chan mon_frame_start mon_sample[*] mon_residual[*] mon_freq[*]}]
set_output_delay {*}$core_outside -max 4.0 $monitor_outputs
set_output_delay {*}$core_outside -min 0.0 $monitor_outputs

set result_outputs [get_ports {lock[*] cic_valid cic_phase0[*] cic_freq0[*] cic_phase1[*] cic_freq1[*] empty}]
set_output_delay {*}$core_outside -max 4.0 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# ======================================================================
# Reset
# ======================================================================

# With test_mode set, the top drives the reset straight from its pin
# through the synchronizer bypass. The top keeps 20 ns, half a shift
# cycle, for the tester and the route along the column.
set_input_delay {*}$core_outside -max 20.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]

# ======================================================================
# Scan ports
# ======================================================================

# The top's shift budget gives the tester 10 ns of each 40 ns cycle
# at its scan pins. The lane's chain ends get 20 ns outside, which adds
# 10 ns for the top's route between its south pins and the lane.
set_input_delay  {*}$core_outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
