# ----------------------------------------------------------------------
# lane_clock_driver.tcl   A stronger driver on each lane's clock pin
# ----------------------------------------------------------------------

# Sourced after the tree is built, before timing repair, where the level
# sets LANE_CLOCK_BUFFER. The derivative's lane spends 1.39 to 1.40 ns
# from its clock pin to its registers at the slow corner (flat clock on
# release 3.0's first layouts: 1.392 to 1.401 ns), against the clock
# budget of 1.40 ns (specification, clock budget), and that time follows
# the slew at the pin: the lane whose pin had a 0.041 ns slew read
# 1.374 ns. The tree gives each lane's gated clock one buffer of the
# size that its estimate asks for (sg13g2_buf_4 or sg13g2_buf_8), which
# left 0.079 to 0.085 ns of slew at the lane's first buffer. The buffer
# is resized here rather than in the ECO stage, since that stage's
# incremental route took one such net down to Metal2 for 192 um and
# doubled the slew; here the net is routed with the tree's rule. Where
# the tree ends a lane's branch on an inverter, the inverter is resized
# to LANE_CLOCK_INVERTER instead, which keeps the clock's polarity.
if {[info exists ::env(LANE_CLOCK_BUFFER)] && $::env(LANE_CLOCK_BUFFER) ne ""} {
    set lane_drivers 0
    foreach lane [get_cells -filter "ref_name == tracking_lane" *] {
        set pin    [get_pins -of_objects $lane -filter "name == clk_core"]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set kind   [get_property $driver ref_name]
        if {[string match "sg13g2_buf_*" $kind]} {
            set stronger $::env(LANE_CLOCK_BUFFER)
        } elseif {[string match "sg13g2_inv_*" $kind] && [info exists ::env(LANE_CLOCK_INVERTER)]} {
            set stronger $::env(LANE_CLOCK_INVERTER)
        } else {
            puts "FAIL lane_clock_driver: the clock pin of [get_full_name $lane] is driven by $kind, not a buffer or an inverter"
            exit 1
        }
        set slew [get_property $pin slew_max_rise]
        replace_cell $driver $stronger
        estimate_parasitics -placement
        puts [format "lane_clock_driver %s %s %s now %s, pin slew %.3f ns now %.3f ns" [get_full_name $lane] \
            [get_full_name $driver] $kind $stronger $slew [get_property $pin slew_max_rise]]
        incr lane_drivers
    }
    if {$lane_drivers == 0} {
        puts "FAIL lane_clock_driver: no lane clock pin found"
        exit 1
    }
}
