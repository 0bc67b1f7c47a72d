# ----------------------------------------------------------------------------
# grid.tcl
# Fixed register slices and the tile power grid
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/kit.tcl

read_db $::env(TILE_IN).odb
read_sdc $::env(TILE_SDC)

# ==========================================================================
# Register slices
# ==========================================================================

source $::env(TILE_SITES)

# ==========================================================================
# Power grid
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Supply pins stay on M6, so that the top reaches the tile from M7
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

write_db  $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
