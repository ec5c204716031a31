# --------------------------------------------------------------------
# partinico_pm.block.toml       Top level: all but the layout decks
# --------------------------------------------------------------------

# The top's sign-off (partinico_pm.toml), its density run
# (partinico_pm_density.toml) and its run of the kit's extra rules
# (partinico_pm_extra.toml) share this file and differ only in [decks].

include          = "signoff/partinico_pm.limits.toml"
design           = "designs/partinico_pm.json"

[files]
synth            = "build/partinico_pm/synth.v"
def              = "$layout_def"
gds              = "build/partinico_pm/filled.gds"

# The flow's ECO stage takes sign-off's parasitics of the routed layout
# before its repair, named by layout_def.
[vars]
power_corner     = "slow_1p08V_125C"
layout_def       = "build/partinico_pm/final.def"
lane_report      = "build/signoff/tracking_lane/report.json"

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
sdc              = ["constraints/partinico_pm.func.sdc"]

[[mode]]
name             = "shift"
sdc              = ["constraints/partinico_pm.shift.sdc"]

# Data transition bound of every constraint file, read by the electrical
# check
[timing]
max_slew_ns      = 1.0

# --------------------------------------------------------------------
# Port budgets of the scan ports and of shift mode
# --------------------------------------------------------------------

[[timing.port]]
name             = ["scan_in*"]
modes            = ["func"]
input_ns         = [0.0, 2.0]

[[timing.port]]
name             = ["scan_out*"]
modes            = ["func"]
output_ns        = [0.0, 2.0]

[[timing.port]]
name             = ["adc_sample*", "adc_valid"]
modes            = ["shift"]
input_ns         = [0.0, 2.7]

[[timing.port]]
name             = ["time_sync"]
modes            = ["shift"]
input_ns         = [0.0, 3.3]

[[timing.port]]
name             = ["status_*"]
modes            = ["shift"]
output_ns        = [0.0, 3.3]

[[timing.port]]
name             = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes            = ["shift"]
input_ns         = [0.0, 9.0]

[[timing.port]]
name             = ["prdata*", "pready", "pslverr", "irq"]
modes            = ["shift"]
output_ns        = [0.0, 9.0]

[[timing.port]]
name             = ["scan_in*"]
modes            = ["shift"]
input_ns         = [0.0, 10.0]

[[timing.port]]
name             = ["scan_out*"]
modes            = ["shift"]
output_ns        = [0.0, 10.0]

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

# The lane is timed by its hand-off views, written on sign-off's own
# parasitics of the lane. The flow's views, on the layout tool's
# extraction, stay with the released layout that was placed with them.
[[macro]]
name             = "tracking_lane"
lef              = "build/tracking_lane/tracking_lane.lef"
gds              = "build/tracking_lane/filled.gds"
lib              = { slow = "build/tracking_lane/handoff/tracking_lane_slow.lib", typical = "build/tracking_lane/handoff/tracking_lane_typ.lib", fast = "build/tracking_lane/handoff/tracking_lane_fast.lib" }
report           = "$lane_report"

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

[[inserted]]
hold             = { scan_en = 0, test_mode = 0 }
ports            = ["scan_in*", "scan_out*"]
stage            = "layout"
reason           = "mux-D scan is stitched after placement, so the chains exist only in the layout"

# --------------------------------------------------------------------
# Crossings between pclk and clk_core
# --------------------------------------------------------------------

[[crossing]]
scheme           = "other"
modes            = ["shift"]
from             = ["core_rst_n", "presetn"]
reason           = "test_mode bypasses the reset synchronizers, and the tester changes a reset only with the clocks stopped"

[[crossing]]
scheme           = "reset"
from             = ["core_rst_n", "presetn"]
reason           = "each reset pin is released through a synchronizer in its own domain and carried into the other through two stages"

[[crossing]]
scheme           = "synchroniser"
from             = ["u_apb.request_toggle", "u_core_regs.answer_toggle", "u_core_regs.acq_done_toggle", "u_core_regs.overflow_toggle"]
reason           = "handshake and event toggles, three stages each, one more than the carried reset"

[[crossing]]
scheme           = "synchroniser"
from             = ["u_writer.write_pointer_gray", "u_reader.read_pointer_gray"]
reason           = "Gray-coded FIFO pointers, one synchronizer a bit"

[[crossing]]
scheme           = "qualified"
from             = ["u_apb.request_write", "u_apb.request_word", "u_apb.request_wdata", "u_core_regs.answer_error", "u_core_regs.answer_rdata"]
reason           = "held for the whole handshake and taken only after the synchronized toggle has changed"

[[crossing]]
scheme           = "static"
from             = ["test_mode", "scan_en"]
reason           = "held low in functional use and set only with both clocks in shift mode"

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
# Hand-off views
# --------------------------------------------------------------------

[[rebuilt]]
committed        = "views/partinico_pm.lef"
built            = "build/partinico_pm/views/partinico_pm.lef"

[[rebuilt]]
committed        = "views/partinico_pm_*.lib"
built            = "build/partinico_pm/views/partinico_pm_*.lib"
