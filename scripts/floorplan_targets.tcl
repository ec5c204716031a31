# ----------------------------------------------------------------------
# floorplan_targets.tcl Floorplan targets of both levels
# ----------------------------------------------------------------------

# Placed utilization counts cells and macros over the core. The outline
# starts at 62%, and placement adds buffers and resizing on top.
dict set targets tracking_lane {
    utilization      {0.60 0.70}
    min_layer        Metal2
    max_layer        Metal5
    supply_layer     Metal5
    macro_keepout    0
    scan_chains      0
    pins {
        west  {adc_sample* sample_en sample_chan frame_start}
        east  {*}
    }
}

dict set targets partinico_pm {
    utilization      {0.55 0.70}
    min_layer        Metal2
    max_layer        Metal5
    supply_layer     TopMetal1
    macro_keepout    10.0
    scan_chains      0
    pins {
        west  {adc_sample* adc_valid}
        south {time_sync clk_core core_rst_n scan_en test_mode scan_in* scan_out*}
        east  {*}
    }
}
