# --------------------------------------------------------------------
# partinico_pm12.limits.toml    12-channel derivative limits
# --------------------------------------------------------------------

kind             = "block"
kit              = "ihp-sg13g2"
cells            = 64000

[limits]
ir_drop_pct      = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# --------------------------------------------------------------------
# Clocks, by mode
# --------------------------------------------------------------------

[[timing.clock]]
name             = ["clk_core"]
modes            = ["func"]
period_ns        = 6.666
uncertainty_ns   = [0.05, 0.2]

[[timing.clock]]
name             = ["pclk"]
modes            = ["func"]
period_ns        = 20.0
uncertainty_ns   = [0.05, 0.6]

[[timing.clock]]
name             = ["clk_core"]
modes            = ["shift"]
period_ns        = 40.0
uncertainty_ns   = [0.05, 0.2]

[[timing.clock]]
name             = ["pclk"]
modes            = ["shift"]
period_ns        = 40.0
uncertainty_ns   = [0.05, 0.6]

# --------------------------------------------------------------------
# Port budgets, by interface
# --------------------------------------------------------------------

[[timing.port]]
name             = ["adc_sample*", "adc_valid"]
modes            = ["func"]
input_ns         = [0.0, 2.7]

[[timing.port]]
name             = ["time_sync"]
modes            = ["func"]
input_ns         = [0.0, 3.3]

[[timing.port]]
name             = ["status_*"]
modes            = ["func"]
output_ns        = [0.0, 3.3]

[[timing.port]]
name             = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes            = ["func"]
input_ns         = [0.0, 9.0]

[[timing.port]]
name             = ["prdata*", "pready", "pslverr", "irq"]
modes            = ["func"]
output_ns        = [0.0, 9.0]

[[timing.port]]
name             = ["*"]
driver           = "sg13g2_buf_4"
load_ff          = 20.0

# --------------------------------------------------------------------
# Throughput and acquisition time, from the bench's figures
# --------------------------------------------------------------------

[[goal]]
figure           = "bench_lane_samples_per_cycle"
min              = 1.0

[[goal]]
figure           = "bench_max_acquisition_cycles"
max              = 8000

# --------------------------------------------------------------------
# Outline of the 12-channel derivative
# --------------------------------------------------------------------

# LANES = 6 at 62% starting utilization: 6 x 0.537 mm2 of lane cells,
# about 0.69 to 0.75 mm2 of top cells and 0.922 mm2 of SRAMs give a
# core of 7.8 to 7.9 mm2, in a 3:2 die of about 3,460 x 2,320 um with
# the present core margins. The ceiling allows a top of up to 0.79 mm2.
[[goal]]
figure           = "die_area_um2"
max              = 8200000
