# --------------------------------------------------------------------
# tracking_lane_pm12_density.toml  Derivative's lane with density rules
# --------------------------------------------------------------------

# The derivative's lane sign-off with the kit's density rules added, run with
# --only drc on the filled GDS
include          = "signoff/tracking_lane_pm12.toml"

[decks]
density          = true
