# Almada-TSDF revision B sign-off with the kit's extra DRC rules
# Revision B's configuration with the extra rules turned on, for a drc run of its own:
#   signoff run signoff/almada_tsdf_b_extra.toml --only drc --out build/signoff_extra_b
include = "signoff/almada_tsdf_b.toml"
name = "almada_tsdf_b_extra"

[decks]
extra_rules = true
