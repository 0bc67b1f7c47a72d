# ----------------------------------------------------------------------------
# meq_tile.sdc
# Timing constraints of the hardened tile
# ----------------------------------------------------------------------------

# Mode is func unless SDC_MODE names scan_shift
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} { set sdc_mode $::env(SDC_MODE) }
if {[info exists ::SDC_MODE]} { set sdc_mode $::SDC_MODE }

# ============================================================================
# Clock
# ============================================================================

if {$sdc_mode eq "scan_shift"} {
  set clk_period 5000
} else {
  set clk_period 727
}

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Case analysis
# ============================================================================

if {$sdc_mode eq "func"} {
  # Scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written without the driving cell, because the view
# writer adds its delay into every arc (SDC_VIEWS set to 1)
set sdc_views 0
if {[info exists ::env(SDC_VIEWS)]} { set sdc_views $::env(SDC_VIEWS) }
if {[info exists ::SDC_VIEWS]} { set sdc_views $::SDC_VIEWS }

if {!$sdc_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every tile port is registered at the pin, so 60% of each port path is
# left to the top and 40% to the tile
set top_share [expr {0.6 * $clk_period}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set tile_inputs  [get_ports {rst_n win_* coef_* cma_radius* scan_in*}]
set tile_outputs [all_outputs]

if {$sdc_mode eq "scan_shift"} {
  lappend tile_inputs {*}[get_ports scan_en]
}

set_input_delay  {*}$clk_outside -max $top_share $tile_inputs
set_input_delay  {*}$clk_outside -min 0          $tile_inputs
set_output_delay {*}$clk_outside -max $top_share $tile_outputs
set_output_delay {*}$clk_outside -min 0          $tile_outputs
