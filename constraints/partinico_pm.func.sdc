# ----------------------------------------------------------------------
# partinico_pm.func.sdc   Top-level constraints, functional mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name pclk     -period 20.0  [get_ports pclk]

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

# Scan shift and test bypasses held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# The chains are held still in this mode, but their ends are timed at
# 2.0 ns so that no scan port is left unconstrained once the chains are
# stitched. The highest bit is the pclk chain, the others are clk_core.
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

set_input_delay  {*}$core_outside -max 2.0 $scan_core_in
set_input_delay  {*}$core_outside -min 0.0 $scan_core_in
set_output_delay {*}$core_outside -max 2.0 $scan_core_out
set_output_delay {*}$core_outside -min 0.0 $scan_core_out
set_input_delay  {*}$apb_outside  -max 2.0 $scan_apb_in
set_input_delay  {*}$apb_outside  -min 0.0 $scan_apb_in
set_output_delay {*}$apb_outside  -max 2.0 $scan_apb_out
set_output_delay {*}$apb_outside  -min 0.0 $scan_apb_out

# ======================================================================
# Resets
# ======================================================================

# Both resets assert asynchronously in either domain and are released
# through synchronizers. The bound of 6.0 ns keeps the assertion within
# one clk_core period of every synchronizer, and hold has no meaning
# for an input that no clock launches.
set reset_ports [get_ports {core_rst_n presetn}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ======================================================================
# Crossings between clk_core and pclk
# ======================================================================

# The clocks are asynchronous. Toggle handshakes with held data and the
# FIFO's Gray pointers cross here, so each path is bounded to 6.0 ns,
# less than one clk_core period, to keep the bits of a pointer or a held
# word within one sampling edge of each other. Hold is not checked
# because the two edges have no fixed relation.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
