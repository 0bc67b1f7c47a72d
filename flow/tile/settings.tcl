# ----------------------------------------------------------------------------
# settings.tcl
# Tile layout settings by stage
# ----------------------------------------------------------------------------

# ==========================================================================
# Kit
# ==========================================================================

set site_name            asap7sc7p5t
set row_height           0.270
set site_width           0.054
set tap_cell             TAPCELL_ASAP7_75t_R
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set repair_corners       {slow SS fast FF}
set rc_rules             rcx_patterns.rules

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline from the cell area after the scan swap
set utilization          0.68
set aspect_ratio         0.923
set core_margin          1.08
set width_step           0.432
set tap_distance         25

# Signal routing stays within the tile's own layers
set signal_layers        M2-M6
set clock_layers         M2-M6
set top_layer            M6

# ==========================================================================
# Pins
# ==========================================================================

set pin_layer            M5
set pin_track_pitch      0.048
set pin_track_offset     0.012
set pin_corner_keepout   2.0

# ==========================================================================
# Slices
# ==========================================================================

# Slots take the widest scan flop, so that repair can size a slice register in place
set slot_sites           31
set tap_width            0.108
set window_bits          14
set coef_bits            16
set product_bits         56
set tree_group_size      4
set partial_bits         17
set sum_bits             15
set tree2_centre         0.56
set tree3_centre         0.40
set tree4_centre         0.31

# ==========================================================================
# Grid
# ==========================================================================

set rail_width           0.018
set strap_m5_width       0.120
set strap_m5_spacing     0.072
set strap_m5_pitch       2.700
set strap_m5_offset      0.300
set strap_m6_width       0.288
set strap_m6_spacing     0.096
set strap_m6_pitch       5.400
set strap_m6_offset      0.513

# ==========================================================================
# Placement
# ==========================================================================

set place_density        0.72
set place_seed           1
set scan_chains          2
set scan_column_width    4.0
set scan_enable_fanout   24
set scan_enable_buffer   BUFx4_ASAP7_75t_R
set port_buffer          BUFx2_ASAP7_75t_R

# ==========================================================================
# Thresholds
# ==========================================================================

# SLVT cells whose slack stays above the margin go back to RVT or LVT after
# every repair, to hold the SLVT share of cells under the limit
set slvt_share_limit     0.28
set threshold_margin     10.0

# ==========================================================================
# Clocks
# ==========================================================================

set clock_buffers        {BUFx12_ASAP7_75t_L}
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_wire_layer     M5
set clock_max_skew       25.0
set setup_margin         5.0
set hold_margin          10.0

# ==========================================================================
# Routing
# ==========================================================================

set route_adjustment     0.25
set route_seed           0
set filler_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ==========================================================================
# Checks
# ==========================================================================

set utilization_limit    0.80
set clock_pin_offset     2.0
set site_tolerance       0.001
