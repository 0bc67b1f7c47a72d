# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock tree, repair at both corners and legal placement
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
set analysis_corners $repair_corners
source $script_dir/kit.tcl
source $script_dir/thresholds.tcl

read_db $::env(TILE_IN).odb
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# ==========================================================================
# Tree
# ==========================================================================

# The tree includes the coefficient registers behind their clock gate
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# ==========================================================================
# Repair behind the tree
# ==========================================================================

read_tree_constraints $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set threshold_shares [recover_thresholds $threshold_margin $slvt_share_limit]

write_db  $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def

# ==========================================================================
# Reports
# ==========================================================================

estimate_parasitics -placement
source $script_dir/report.tcl
