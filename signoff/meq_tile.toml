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
def   = "build/tile/spares.def"
gds   = "build/tile/spares.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# Release 1.2 adds spare cells and decap in free sites of the routed tile of
# releases 1.0 and 1.1, which the flow rebuilds as its base. No placed cell
# moves or goes, and the function does not change. The spares are the only
# new logic cells: their inputs, the flops' clock pins among them, are
# tied low and their outputs are open, so they add no clock sink.
[frozen]
start  = "build/tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare groups of release 1.2, tied low with open outputs, placed in free sites with every base cell locked"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Four groups of 17 cells
[[goal]]
figure = "cells_added"
min    = 68
max    = 68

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

# The tile's own bench is the design bench, because the slice bench cannot
# reach the coefficient clock gate's enable with coef_load low and new data
# at the pins. The slice bench still runs the eight tiles where they stand,
# fed from the spine and the trunk register.
[[extra_bench]]
top       = "meq_slice_tb"
files     = [
  "rtl/meq_sync.sv", "rtl/meq_reset_sync.sv", "rtl/meq_window_sram.sv",
  "rtl/meq_snapshot_sram.sv", "rtl/meq_feed.sv", "rtl/meq_window_store.sv",
  "rtl/meq_gradient.sv", "rtl/meq_accumulators.sv", "rtl/meq_singularity.sv",
  "rtl/meq_snapshot.sv", "rtl/meq_spine.sv", "rtl/meq_reg_port.sv",
  "rtl/meq_register_file.sv", "rtl/meq_symbol_out.sv", "rtl/meq_error_collect.sv",
  "rtl/meq_slice.sv", "tb/meq_slice_tb.sv"
]
timescale = "1ns/100fs"
plusargs  = [
  "+test=workload", "+test=reset_core", "+test=reset_cfg", "+test=reset_min",
  "+test=reset_phase", "+test=follower", "+test=snapshot", "+test=singularity",
  "+test=saturation", "+test=registers"
]

# ============================================================================
# Hand-off views
# ============================================================================

# The committed abstract, timing views and spare list must equal the ones
# that make handoff builds from the layout of release 1.2
[[rebuilt]]
committed = "views/meq_tile/*.lef"
built     = "build/handoff/meq_tile/*.lef"

[[rebuilt]]
committed = "views/meq_tile/*.lib"
built     = "build/handoff/meq_tile/*.lib"

[[rebuilt]]
committed = "views/meq_tile/*_spares.txt"
built     = "build/handoff/meq_tile/*_spares.txt"
