# ----------------------------------------------------------------------------
# meq_slice.sdc
# Timing constraints of the equalizer slice
# ----------------------------------------------------------------------------

# Mode is func unless SDC_MODE names scan_shift or layout
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} { set sdc_mode $::env(SDC_MODE) }
if {[info exists ::SDC_MODE]} { set sdc_mode $::SDC_MODE }

# The layout flow times func with scan_en left free, so that the scan_en
# tree gets hold repair and a port buffer; sign-off holds it in each mode
set scan_en_free 0
if {$sdc_mode eq "layout"} {
  set sdc_mode     func
  set scan_en_free 1
}

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "scan_shift"} {
  set clk_period 5000
  set cfg_period 5000
} else {
  set clk_period 727
  set cfg_period 4000
}

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have typical views only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ============================================================================
# Case analysis
# ============================================================================

if {$sdc_mode eq "func" && !$scan_en_free} {
  # Scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Chain 16 holds the cfg_clk registers, and chains 0 to 15 the clk ones
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in  {*}[get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set cfg_scan_in  [get_ports {scan_in[16]}]
set cfg_scan_out [get_ports {scan_out[16]}]

if {$sdc_mode eq "func"} {

  # Sample input
  set_input_delay  {*}$clk_outside -max 290 [get_ports smp_*]
  set_input_delay  {*}$clk_outside -min 0   [get_ports smp_*]

  # Symbol output
  set_output_delay {*}$clk_outside -max 290 [get_ports sym_*]
  set_output_delay {*}$clk_outside -min 0   [get_ports sym_*]

  # Coefficient chain
  set_input_delay  {*}$clk_outside -max 330 [get_ports coef_in_*]
  set_input_delay  {*}$clk_outside -min 0   [get_ports coef_in_*]
  set_output_delay {*}$clk_outside -max 330 [get_ports coef_out_*]
  set_output_delay {*}$clk_outside -min 0   [get_ports coef_out_*]

  # Register port
  set reg_inputs  [get_ports reg_* -filter "direction == input"]
  set reg_outputs [get_ports reg_* -filter "direction == output"]
  set_input_delay  {*}$cfg_outside -max 2000 $reg_inputs
  set_input_delay  {*}$cfg_outside -min 0    $reg_inputs
  set_output_delay {*}$cfg_outside -max 2000 $reg_outputs
  set_output_delay {*}$cfg_outside -min 0    $reg_outputs

  # Scan ports carry no data in functional operation. Chains 0 to 15 pass
  # straight through from tile pins that launch at 40% of the period, so
  # the ports keep 100 ps and leave the rest to the route to the edge.
  set_input_delay  {*}$clk_outside -max 100 $clk_scan_in
  set_input_delay  {*}$clk_outside -min 0   $clk_scan_in
  set_output_delay {*}$clk_outside -max 100 $clk_scan_out
  set_output_delay {*}$clk_outside -min 0   $clk_scan_out
  set_input_delay  {*}$cfg_outside -max 100 $cfg_scan_in
  set_input_delay  {*}$cfg_outside -min 0   $cfg_scan_in
  set_output_delay {*}$cfg_outside -max 100 $cfg_scan_out
  set_output_delay {*}$cfg_outside -min 0   $cfg_scan_out

  # The free scan_en of the layout flow has the scan_shift mode's earliest
  # arrival, and its latest leaves the tree most of a func period. Each
  # register takes it on its own clock, as in scan shift, where both clocks
  # run in step, so the paths from one clock to the other are left out.
  if {$scan_en_free} {
    set scan_en_port [get_ports scan_en]
    set_input_delay {*}$clk_outside -max 100 $scan_en_port
    set_input_delay {*}$clk_outside -min 0   $scan_en_port
    set_input_delay {*}$cfg_outside -max 100 -add_delay $scan_en_port
    set_input_delay {*}$cfg_outside -min 0   -add_delay $scan_en_port
    set_false_path -from [get_clocks clk]     -through $scan_en_port -to [get_clocks cfg_clk]
    set_false_path -from [get_clocks cfg_clk] -through $scan_en_port -to [get_clocks clk]
  }

} else {

  # Every data port of the clk side, scan and resets included
  set clk_inputs  [concat [get_ports {rst_n smp_* coef_in_* scan_en}] $clk_scan_in]
  set clk_outputs [concat [get_ports {sym_* coef_out_*}] $clk_scan_out]
  set cfg_inputs  [concat [get_ports {cfg_rst_n reg_*} -filter "direction == input"] $cfg_scan_in]
  set cfg_outputs [concat [get_ports reg_* -filter "direction == output"] $cfg_scan_out]

  set_input_delay  {*}$clk_outside -max 2000 $clk_inputs
  set_input_delay  {*}$clk_outside -min 0    $clk_inputs
  set_output_delay {*}$clk_outside -max 2000 $clk_outputs
  set_output_delay {*}$clk_outside -min 0    $clk_outputs
  set_input_delay  {*}$cfg_outside -max 2000 $cfg_inputs
  set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
  set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
  set_output_delay {*}$cfg_outside -min 0    $cfg_outputs
}

# ============================================================================
# Asynchronous resets
# ============================================================================

if {$sdc_mode eq "func"} {
  # rst_n only clears the core reset synchronizer, whose release is
  # retimed to clk and which stands at mid-strip. A reset lasts at least
  # 22 clk periods, so its assertion is bounded to two clk periods.
  set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
  # An asynchronous assertion has no hold requirement against clk
  set_false_path -hold -from [get_ports rst_n]

  # cfg_rst_n only clears the cfg reset synchronizer, so its assertion is
  # bounded to one cfg_clk period
  set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
  # An asynchronous assertion has no hold requirement against cfg_clk
  set_false_path -hold -from [get_ports cfg_rst_n]
}

# ============================================================================
# Register port crossings
# ============================================================================

# Each synchronizer input is bounded to one clk period with the clock
# latencies left out, which keeps it well inside the two-flop synchronizer's
# settling time
set crossing_bound $clk_period

# req_level into the req_s1 synchronizer stage
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_reg_port.req_level_q*] -to [get_clocks clk]
# The clocks keep no fixed phase, so a hold check across them means nothing
set_false_path -hold -from [get_cells u_reg_port.req_level_q*] -to [get_clocks clk]

# cmd_* load at the cfg_clk edge that raises req_level, and the core reads
# them first at the clk edge after req_s2 rises, two clk edges after req_s1
# took req_level. They are bounded to two clk periods less 100 ps of margin.
set cmd_bound [expr {2 * $clk_period - 100}]
set_max_delay $cmd_bound -ignore_clock_latency -from [get_cells u_reg_port.cmd_*] -to [get_clocks clk]
# The clocks keep no fixed phase, so a hold check across them means nothing
set_false_path -hold -from [get_cells u_reg_port.cmd_*] -to [get_clocks clk]

# core_ack into the ack_s1 synchronizer stage
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_reg_port.core_ack_q*] -to [get_clocks cfg_clk]
# The clocks keep no fixed phase, so a hold check across them means nothing
set_false_path -hold -from [get_cells u_reg_port.core_ack_q*] -to [get_clocks cfg_clk]

# core_rdata loads at the clk edge that raises core_ack, and the cfg side
# takes it two cfg_clk edges after ack_s1 took core_ack, so one cfg_clk
# period bounds it with margin
set_max_delay $cfg_period -ignore_clock_latency -from [get_cells u_reg_port.core_rdata_q*] -to [get_clocks cfg_clk]
# The clocks keep no fixed phase, so a hold check across them means nothing
set_false_path -hold -from [get_cells u_reg_port.core_rdata_q*] -to [get_clocks cfg_clk]
