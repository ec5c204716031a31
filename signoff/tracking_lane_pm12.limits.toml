# --------------------------------------------------------------------
# tracking_lane_pm12.limits.toml  Derivative's tracking lane limits
# --------------------------------------------------------------------

kind             = "block"
kit              = "ihp-sg13g2"
cells            = 24000

[limits]
ir_drop_pct      = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "Metal5"

# --------------------------------------------------------------------
# Clocks, by mode
# --------------------------------------------------------------------

[[timing.clock]]
name             = ["clk_core"]
modes            = ["func"]
period_ns        = 6.666
uncertainty_ns   = [0.05, 0.2]

[[timing.clock]]
name             = ["clk_core"]
modes            = ["shift"]
period_ns        = 40.0
uncertainty_ns   = [0.05, 0.2]
