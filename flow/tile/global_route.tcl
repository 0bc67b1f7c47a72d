# ----------------------------------------------------------------------------
# global_route.tcl
# Global route, repair on routed wires and timing
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
set analysis_corners $repair_corners
source $script_dir/kit.tcl
source $script_dir/thresholds.tcl

read_db $::env(TILE_IN).odb
read_tree_constraints $::env(TILE_SDC)
set_dont_use $dont_use_cells

set report_dir [file dirname $::env(TILE_OUT)]/reports
file mkdir $report_dir

# ==========================================================================
# Global route
# ==========================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $report_dir/4_1_global_route.congestion.rpt
estimate_parasitics -global_routing

# ==========================================================================
# Repair on global routes
# ==========================================================================

global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set threshold_shares [recover_thresholds $threshold_margin $slvt_share_limit]

write_db  $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
write_guides $::env(TILE_OUT).guide

# ==========================================================================
# Reports
# ==========================================================================

# Routing stops on any overflow of the real tracks, so the report lists
# only the edges over the capacity that the adjustment leaves
set source [open $report_dir/4_1_global_route.congestion.rpt]
set adjusted_overflow 0
foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $source]] {
  incr adjusted_overflow [expr {max(0, $usage - $capacity)}]
}
close $source
set stage_figures [list overflow 0 adjusted_overflow $adjusted_overflow]

estimate_parasitics -global_routing
source $script_dir/report.tcl
