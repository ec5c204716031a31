# --------------------------------------------------------------------
# partinico_pm12.toml           12-channel derivative sign-off
# --------------------------------------------------------------------

include          = "signoff/partinico_pm12.block.toml"

# --------------------------------------------------------------------
# Layout decks
# --------------------------------------------------------------------

# The command's decks for a block, without the density rules, as at the
# 6-channel top. The density rules run on the same filled GDS in
# partinico_pm12_density.toml, and the kit's extra rules, which run on
# one core, once a release in partinico_pm12_extra.toml.
[decks]
extra_rules      = false
