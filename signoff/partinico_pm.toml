# --------------------------------------------------------------------
# partinico_pm.toml             Top-level sign-off configuration
# --------------------------------------------------------------------

include          = "signoff/partinico_pm.limits.toml"
design           = "designs/partinico_pm.json"

[files]
synth            = "build/partinico_pm/synth.v"
def              = "build/partinico_pm/final.def"
gds              = "build/partinico_pm/final.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name             = "func"
sdc              = ["constraints/partinico_pm.func.sdc"]

[[mode]]
name             = "shift"
sdc              = ["constraints/partinico_pm.shift.sdc"]

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

[[macro]]
name             = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name             = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name             = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name             = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name             = "tracking_lane"
lef              = "build/tracking_lane/tracking_lane.lef"
gds              = "build/tracking_lane/final.gds"
lib              = { slow = "build/tracking_lane/tracking_lane_slow.lib", typical = "build/tracking_lane/tracking_lane_typ.lib", fast = "build/tracking_lane/tracking_lane_fast.lib" }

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
