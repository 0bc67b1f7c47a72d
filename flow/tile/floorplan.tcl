# ----------------------------------------------------------------------------
# floorplan.tcl
# Tile outline, scan swap, rows, taps and pins
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/kit.tcl
source $script_dir/scan.tcl

read_verilog $::env(TILE_NETLIST)
link_design meq_tile
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==========================================================================
# Outline
# ==========================================================================

# Cell area as it will be once every flop is a scan flop
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_target [expr {$cell_area / $utilization}]
set site_step   [expr {round($width_step / $site_width)}]
set core_sites  [expr {$site_step * int(ceil(sqrt($core_target / $aspect_ratio) / $site_width / $site_step))}]
set core_width  [expr {$core_sites * $site_width}]
set core_rows   [expr {2 * int(ceil($core_target / $core_width / $row_height / 2))}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: cells %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $cell_area $core_width $core_height $core_rows $core_sites $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# ==========================================================================
# Scan swap
# ==========================================================================

puts "scan swap: [swap_scan_flops $block scan_en] flops"

# ==========================================================================
# Tracks, layers and taps
# ==========================================================================

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ==========================================================================
# Pins
# ==========================================================================

source $script_dir/pins.tcl

write_db  $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
