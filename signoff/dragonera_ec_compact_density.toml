# DENSITY
# The compact outline at the standard grade, with the kit's density rules run on the filled GDS as well.
include = ["signoff/dragonera_ec_compact.toml"]
name = "dragonera_ec_compact_density"

[decks]
density = true
