# ----------------------------------------------------------------------------
# detail_place.tcl
# Electrical repair, legal placement and placed timing
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/kit.tcl
source $script_dir/thresholds.tcl

read_db $::env(TILE_IN).odb
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ==========================================================================
# Repair and legalization
# ==========================================================================

# Every switching port gets a buffer of its own at the pin. buffer_ports
# and repair_design pass over an input under case analysis, so scan_en's
# is lifted for these two steps and set again before anything is timed
set scan_enable_port [get_ports scan_en]
unset_case_analysis $scan_enable_port
buffer_ports -inputs -outputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_enable_port

detailed_placement
improve_placement
check_placement -verbose

# Threshold twins share their footprint, so the recovery comes after the
# cells have their last places and reads the wires that they will keep
estimate_parasitics -placement
set threshold_shares [recover_thresholds $threshold_margin $slvt_share_limit]

write_db  $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def

# ==========================================================================
# Reports
# ==========================================================================

estimate_parasitics -placement
source $script_dir/report.tcl
