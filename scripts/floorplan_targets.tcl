# ----------------------------------------------------------------------
# floorplan_targets.tcl Floorplan, scan and clock-gate targets by level
# ----------------------------------------------------------------------

# Macros whose pins face each other keep a channel for their read
# registers, pins that face the core edge keep the edge channel, and
# any other pair of macros keeps the back gap.
#
# Placed utilization counts cells and SRAMs over the core, and each
# lane with the cell area of its own placed layout. The block starts at
# 62% and each lane at 70% of its own outline, and placement adds scan
# flip-flops (14.5 um2 more each), buffers and resizing on top. The
# lane's 5,008 scan flip-flops alone add 9.5 points, so its placed limit
# is 85%. At the top the scan flip-flops of both levels add 6.3 points,
# so its placed limit is 75%.
#
# Clock gates are counted in the synthesized netlist, root and bank
# apart, at the counts of the specification (chapter "Clocks, modes and
# resets", section 2, and for the derivative chapter "12-channel
# derivative", section 1). The RTL fixes the root gates, so their count
# must be exact. The bank count is a minimum, because a lost bank gate
# loses idle power while an extra one does no harm.
dict set targets tracking_lane {
    utilization      {0.68 0.85}
    min_layer        Metal2
    max_layer        Metal5
    supply_layer     Metal5
    facing_channel   0.0
    edge_channel     0.0
    back_gap         0.0
    keepouts         {}
    scan_chains      2
    clock_gates      {root 0 bank 603}
    pins {
        west  {adc_sample* sample_en sample_chan frame_start}
        east  {*}
    }
}

# The derivative's lane keeps the lane's targets, with every pin on the
# spine edge. It starts at 75%, which its scan flip-flops raise by 10
# points, so its placed limit is 90%.
dict set targets tracking_lane_pm12 [dict get $targets tracking_lane]
dict set targets tracking_lane_pm12 pins {east {*}}
dict set targets tracking_lane_pm12 utilization {0.73 0.90}

dict set targets partinico_pm {
    utilization      {0.60 0.75}
    min_layer        Metal2
    max_layer        Metal5
    supply_layer     TopMetal1
    facing_channel   80.0
    edge_channel     40.0
    back_gap         8.0
    keepouts         {RM_IHPSG13_* 20.0 tracking_lane 4.0}
    scan_chains      4
    clock_gates      {root 7 bank 332}
    pins {
        west  {adc_sample* adc_valid}
        south {time_sync clk_core core_rst_n scan_en test_mode scan_in* scan_out*}
        east  {*}
    }
}

# The derivative keeps the top's targets. Its outline starts at 62% of
# its own synthesized areas, and the scan flip-flops of its six lanes and
# its top add about 7 points, so the same placed limit of 75% holds. Its
# six lanes give it three root gates more than the block.
dict set targets partinico_pm12 [dict get $targets partinico_pm]
dict set targets partinico_pm12 clock_gates {root 10 bank 413}
