# ----------------------------------------------------------------------------
# meq_tile.toml
# Sign-off configuration of the hardened tile
# ----------------------------------------------------------------------------

include = "signoff/meq_tile.limits.toml"
design  = "designs/meq_tile.json"

# ============================================================================
# Implementation
# ============================================================================

[files]
synth = "build/synth/meq_tile/synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

# ============================================================================
# Macros
# ============================================================================

# The top bench runs the whole slice, so its SRAMs need their models here
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ============================================================================
# Port budgets
# ============================================================================

# Every port is registered at the tile's pin, and the top takes 60% of
# each port path
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 3

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/meq_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/meq_tile.sdc"]
vars = { SDC_MODE = "scan_shift" }

# ============================================================================
# Inserted logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and their chains stitched during layout"

# ============================================================================
# Benches
# ============================================================================

# The slice bench cannot reach the coefficient clock gate's enable with
# coef_load low and new data at the pins, because the spine only changes
# in a clock that loads the tiles; the tile's own bench drives it freely
[[extra_bench]]
top      = "meq_tile_tb"
files    = ["tb/meq_tile_tb.sv"]
plusargs = ["+test=tile"]
