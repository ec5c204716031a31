# --------------------------------------------------------------------
# partinico_pm12_density.toml   Derivative density rules
# --------------------------------------------------------------------

include          = "signoff/partinico_pm12.toml"

[decks]
density          = true
