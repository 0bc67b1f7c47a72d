# ----------------------------------------------------------------------------
# final.tcl
# Fill, supply connections and the final database
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/settings.tcl
set analysis_corners $repair_corners
source $script_dir/kit.tcl

read_db $::env(TILE_IN).odb
read_tree_constraints $::env(TILE_SDC)

# ==========================================================================
# Fill
# ==========================================================================

# Filler cells alone, of every threshold, so that each gap takes the implant
# of its neighbours and no decap cell lands beside a routed wire
filler_placement $filler_cells
global_connect
check_placement -verbose

# ==========================================================================
# Final database
# ==========================================================================

write_db      $::env(TILE_OUT).odb
write_def     $::env(TILE_OUT).def
write_verilog $::env(TILE_OUT).v

# ==========================================================================
# Reports
# ==========================================================================

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set stage_figures [list filler_cells $fillers]

extract_parasitics -ext_model_file $platform_dir/$rc_rules -for_timing
source $script_dir/report.tcl
