# ----------------------------------------------------------------------------
# meq_slice_ss.toml
# Slice power at the slow corner
# ----------------------------------------------------------------------------

# The slice's configuration with the power check moved to SS. Only the
# power group is run from it (make power-ss), for the integration notes.
include = ["signoff/meq_slice.toml"]
name    = "meq_slice-ss"

[power]
corner = "SS"
