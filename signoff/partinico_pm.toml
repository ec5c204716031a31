# --------------------------------------------------------------------
# partinico_pm.toml             Top-level sign-off configuration
# --------------------------------------------------------------------

include          = "signoff/partinico_pm.block.toml"

# --------------------------------------------------------------------
# Layout decks
# --------------------------------------------------------------------

# The command's decks for a block, without the density rules, as at the
# lane. The kit's density rules run on the same filled GDS in
# partinico_pm_density.toml. The extra rules run on one core and took
# over 20 minutes for one of the five decks of this die; they are left
# out here as at a release, which the top's 50,000 cells allow, and run
# once a release in partinico_pm_extra.toml.
[decks]
extra_rules      = false
