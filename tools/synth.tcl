# ----------------------------------------------------------------------------
# tools/synth.tcl
# Synthesis of one level for gatesyn
# ----------------------------------------------------------------------------

# Words are name and value pairs, as the synthesis rule in tools.mk gives them
set options [dict merge {boxes {} leak_price 0.04 setup_uncertainty {}} [dict create {*}$argv]]
set top     [dict get $options top]
set out     [dict get $options out]
set sdc     [dict get $options sdc]
set threads [dict get $options threads]
set boxes   [dict get $options boxes]
set files   [dict get $options files]

file mkdir $out
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The first threshold gives the flops, so the other two lose their
# sequential cells, the instantiated clock gate aside
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set thresholds {LVT RVT SLVT}

foreach vt $thresholds {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

foreach vt [lrange $thresholds 1 end] {
  set_dont_use [list asap7sc7p5t_SEQ_${vt}_SS_nldm_220123/*]
}

# SRAM macros come last because the first library sets the units
read_liberty [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram_256x64.lib]

# Kit cells kept out of the netlist
# DFFHQx4 has no scan twin, and the xp cells include the hold delay cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The clock gate wrapper instantiates this one, and gating is not inferred
unset_dont_use ICGx1_ASAP7_75t_R

# ============================================================================
# Settings
# ============================================================================

# Registers keep their names and polarity so that the layout can be
# compared with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leakier thresholds are priced up to hold the SLVT share of cells down
set_layout_estimate -figures [list leak_price [dict get $options leak_price]]

# ============================================================================
# Design
# ============================================================================

foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the tree is taken as ideal here rather than charged to ports
foreach clock [all_clocks] {
  set_clock_latency 0 $clock
}

# Synthesis alone builds against a larger setup uncertainty on clk, so that
# wires, scan flops and legalization in layout find their time left over
set setup_uncertainty [dict get $options setup_uncertainty]
if {$setup_uncertainty ne {}} {
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
}

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages

# ============================================================================
# Results
# ============================================================================

write_netlist $out/synth.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
report_worst_slack -max > $out/worst_slack.txt

# Cell counts by kind and threshold
set total 0
set logic 0
set flops 0
set slvt  0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match *_SL $master]} { incr slvt }
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} { incr flops }
  if {![get_property $cell is_buffer] && ![string match {TIE*} $master]} { incr logic }
}

set figures [open $out/figures.txt w]
puts $figures [format "%-14s %d" cells $total]
puts $figures [format "%-14s %d" logic_cells $logic]
puts $figures [format "%-14s %d" flops $flops]
puts $figures [format "%-14s %d" slvt_cells $slvt]
puts $figures [format "%-14s %.1f" slvt_pct [expr {100.0 * $slvt / max($total, 1)}]]
puts $figures [format "%-14s %.1f" unrepaired_ps [worst_slack -max]]
close $figures
