# ----------------------------------------------------------------------------
# groute.tcl
# Global route after the tree, with repair on its parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
read_corner_views
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [file dirname [info script]]/trunk.tcl
set reports $build/reports

# ============================================================================
# Route and repair
# ============================================================================

set stage groute_first
source [file dirname [info script]]/congestion.tcl
estimate_parasitics -global_routing
source [file dirname [info script]]/reports.tcl
corner_figures $stage

# No repair_design here: on global-route parasitics it put 17,580 buffers
# on nets over the tiles for edges that no limit asks for, and took setup
# from -119 to -564 ps; the nets met their slew and load limits without it
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
set stage groute
source [file dirname [info script]]/reports.tcl
corner_figures $stage
check_placement -verbose
write_guides $build/groute.guide
write_def $build/groute.def
write_db  $build/groute.odb
source $::env(SLICE_CLOCK_REPORT)
