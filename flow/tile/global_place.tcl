# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement and scan stitching
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/kit.tcl
source $script_dir/scan.tcl

read_db $::env(TILE_IN).odb
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ==========================================================================
# First placement
# ==========================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ==========================================================================
# Scan chains and enable tree
# ==========================================================================

puts "scan chains: [stitch_scan_chains $block $scan_chains [expr {round($scan_column_width * [$block getDefUnits])}]] flops"
puts "scan enable: [buffer_scan_enable $block scan_en $scan_enable_buffer $scan_enable_fanout \
  [expr {round($scan_column_width * [$block getDefUnits])}]] buffers"

# ==========================================================================
# Placement with the chains
# ==========================================================================

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

write_db  $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
