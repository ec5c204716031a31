# --------------------------------------------------------------------
# partinico_pm_density.toml     Top level with the density rules
# --------------------------------------------------------------------

# The top's sign-off with the kit's density rules added, run with
# --only drc on the filled GDS, as tracking_lane_density.toml is at the
# lane. The global TopMetal2 minimum (TM2.c) is the chip's rule, since
# TopMetal2 is left free over the block; its row stays listed.
include          = "signoff/partinico_pm.toml"

[decks]
density          = true
