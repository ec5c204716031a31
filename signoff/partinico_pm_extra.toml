# --------------------------------------------------------------------
# partinico_pm_extra.toml       Top level with the kit's extra rules
# --------------------------------------------------------------------

# The top's sign-off with the kit's extra DRC rules, which its own
# configuration leaves out as at a release. Run once a release with
# --only drc and an output folder of its own, on the filled GDS; it
# takes over an hour on one core and is not part of make signoff.
include          = "signoff/partinico_pm.block.toml"

[decks]
extra_rules      = true
