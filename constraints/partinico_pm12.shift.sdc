# ----------------------------------------------------------------------
# partinico_pm12.shift.sdc   Top-level constraints, scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk     -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ======================================================================
# Mode
# ======================================================================

# Shift enabled, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ======================================================================
# Port environment
# ======================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Data nets are held to 15% of the core period (1.0 ns). Clock nets
# switch far faster and are held by sign-off's clock-slew limit.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival pclk]

# ======================================================================
# clk_core interfaces
# ======================================================================

# ADC capture
set adc_inputs [get_ports {adc_sample[*] adc_valid}]
set_input_delay {*}$core_outside -max 2.7 $adc_inputs
set_input_delay {*}$core_outside -min 0.0 $adc_inputs

# Time sync
set_input_delay {*}$core_outside -max 3.3 [get_ports time_sync]
set_input_delay {*}$core_outside -min 0.0 [get_ports time_sync]

# Status
set status_outputs [get_ports {status_lock[*] status_acq_busy status_overflow status_idle}]
set_output_delay {*}$core_outside -max 3.3 $status_outputs
set_output_delay {*}$core_outside -min 0.0 $status_outputs

# ======================================================================
# pclk interfaces
# ======================================================================

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# ======================================================================
# Scan ports
# ======================================================================

# The tester and the chip's pad ring take 10 ns of each 40 ns shift
# cycle, a quarter, on the way in and on the way out, and leave the
# rest for the route across the die to the first and last flip-flop of
# each chain. The highest bit is the pclk chain, the others are clk_core.
set scan_last [expr {[llength [get_ports scan_in*]] - 1}]
set scan_core_in  {}
set scan_core_out {}
for {set bit 0} {$bit < $scan_last} {incr bit} {
    lappend scan_core_in  "scan_in\[$bit\]"
    lappend scan_core_out "scan_out\[$bit\]"
}
set scan_core_in  [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_apb_in   [get_ports "scan_in\[$scan_last\]"]
set scan_apb_out  [get_ports "scan_out\[$scan_last\]"]

set_input_delay  {*}$core_outside -max 10.0 $scan_core_in
set_input_delay  {*}$core_outside -min 0.0 $scan_core_in
set_output_delay {*}$core_outside -max 10.0 $scan_core_out
set_output_delay {*}$core_outside -min 0.0 $scan_core_out
set_input_delay  {*}$apb_outside  -max 10.0 $scan_apb_in
set_input_delay  {*}$apb_outside  -min 0.0 $scan_apb_in
set_output_delay {*}$apb_outside  -max 10.0 $scan_apb_out
set_output_delay {*}$apb_outside  -min 0.0 $scan_apb_out

# ======================================================================
# Resets
# ======================================================================

# With test_mode set, the reset pins drive every reset tree directly
# through the synchronizer bypass. The tester changes a reset only with
# the clocks stopped, so the trees are bounded to 20 ns, half a shift
# cycle. Hold has no meaning for an input that no clock launches.
set reset_ports [get_ports {core_rst_n presetn}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ======================================================================
# Crossings between clk_core and pclk
# ======================================================================

# The clocks stay asynchronous in this mode. The crossings keep the
# functional bound of 6.0 ns, so one layout serves both modes, and hold
# is not checked because the two edges have no fixed relation.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
