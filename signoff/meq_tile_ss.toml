# ----------------------------------------------------------------------------
# meq_tile_ss.toml
# Tile power at the slow corner
# ----------------------------------------------------------------------------

# The tile's configuration with the power check moved to SS. Only the
# power group is run from it (make power-ss), for the run records.
include = ["signoff/meq_tile.toml"]
name    = "meq_tile-ss"

[power]
corner = "SS"
