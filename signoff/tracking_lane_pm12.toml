# --------------------------------------------------------------------
# tracking_lane_pm12.toml       Derivative's lane sign-off configuration
# --------------------------------------------------------------------

include          = "signoff/tracking_lane_pm12.limits.toml"
design           = "designs/tracking_lane.json"

[files]
synth            = "build/tracking_lane_pm12/synth.v"
def              = "build/tracking_lane_pm12/final.def"
gds              = "build/tracking_lane_pm12/filled.gds"

[vars]
power_corner     = "slow_1p08V_125C"

# --------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------

# The standard cells are timed with the kit's own Liberty (revision
# 0.1.4), the one that synthesis, the flow and the hand-off views read,
# in place of the flow platform's copy (revision 0.1.3).
[[corner]]
name             = "slow_1p08V_125C"
role             = "slow"
lib              = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name             = "typ_1p20V_25C"
role             = "typical"
lib              = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name             = "fast_1p32V_m40C"
role             = "fast"
lib              = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name             = "func"
sdc              = ["constraints/tracking_lane.func.sdc"]

[[mode]]
name             = "shift"
sdc              = ["constraints/tracking_lane.shift.sdc"]

# Data transition bound of every constraint file, read by the electrical
# check
[timing]
max_slew_ns      = 1.0

# --------------------------------------------------------------------
# Port budgets, own to the lane
# --------------------------------------------------------------------

[[timing.port]]
name             = ["*"]
driver           = "sg13g2_buf_4"
load_ff          = 20.0

[[timing.port]]
name             = ["adc_sample*", "sample_en", "sample_chan", "frame_start", "run", "freq_load*",
                    "gain_kp*", "gain_ki*", "lp_shift*", "err_shift*", "lock_level*", "pilot_*"]
input_ns         = [0.0, 2.5]

[[timing.port]]
name             = ["mon_*", "lock*", "cic_*", "empty"]
output_ns        = [0.0, 4.0]

[[timing.port]]
name             = ["core_rst_n"]
modes            = ["func"]
input_ns         = [0.0, 3.0]

[[timing.port]]
name             = ["scan_in*"]
modes            = ["func"]
input_ns         = [0.0, 2.0]

[[timing.port]]
name             = ["scan_out*"]
modes            = ["func"]
output_ns        = [0.0, 2.0]

[[timing.port]]
name             = ["core_rst_n", "scan_in*"]
modes            = ["shift"]
input_ns         = [0.0, 20.0]

[[timing.port]]
name             = ["scan_out*"]
modes            = ["shift"]
output_ns        = [0.0, 20.0]

# --------------------------------------------------------------------
# Lane testbench
# --------------------------------------------------------------------

# Gaps after an even sample reach the lane only through its own ports,
# because the top's front end passes pairs whole.
[[extra_bench]]
top              = "tracking_lane_tb"
files            = ["tb/tracking_lane_tb.sv"]
plusargs         = ["+test=restart"]

# --------------------------------------------------------------------
# Macros of the top-level bench
# --------------------------------------------------------------------

[[macro]]
name             = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name             = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name             = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name             = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

[[inserted]]
hold             = { scan_en = 0, test_mode = 0 }
ports            = ["scan_in*", "scan_out*"]
stage            = "layout"
reason           = "mux-D scan is stitched after placement, so the chains exist only in the layout"

# --------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------

[[allow]]
what             = "unread_input"
names            = ["test_mode"]
reason           = "the lane has no reset bypass of its own and keeps the port so that the top wires test_mode to every block alike"

# --------------------------------------------------------------------
# Power
# --------------------------------------------------------------------

# Power and IR drop are judged at the targets' slow corner. The fast
# corner's measurement sets power_corner, in a run of its own.
[power]
corner           = "$power_corner"
workload         = "test=workload"
from_ns          = "full_start_ns"
to_ns            = "full_end_ns"

# --------------------------------------------------------------------
# Layout decks
# --------------------------------------------------------------------

# The kit's density rules are the chip's. Each of them holds the lane's
# layers over the lane alone, and two of them, the global TopMetal1 and
# TopMetal2 minimums, hold layers that the lane leaves to the levels
# above. They run on this same filled GDS in the configuration
# tracking_lane_pm12_density.toml, and the derivative's own run holds every layer,
# the lanes' included, to all of them.
