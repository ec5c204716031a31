# --------------------------------------------------------------------
# tracking_lane.toml            Tracking lane sign-off configuration
# --------------------------------------------------------------------

include          = "signoff/tracking_lane.limits.toml"
design           = "designs/tracking_lane.json"

[files]
synth            = "build/tracking_lane/synth.v"
def              = "build/tracking_lane/final.def"
gds              = "build/tracking_lane/final.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name             = "func"
sdc              = ["constraints/tracking_lane.func.sdc"]

[[mode]]
name             = "shift"
sdc              = ["constraints/tracking_lane.shift.sdc"]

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
# Power
# --------------------------------------------------------------------

[power]
workload         = "test=workload"
from_ns          = "full_start_ns"
to_ns            = "full_end_ns"
