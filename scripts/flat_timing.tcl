# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the slice and its tiles at one corner
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(FLAT_CORNER)
set out          $::env(FLAT_OUT)
set_thread_count $::env(FLAT_THREADS)

file mkdir $out

# ============================================================================
# Libraries of the corner
# ============================================================================

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have one typical view, which the constraints derate
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ============================================================================
# Netlists
# ============================================================================

# The tile netlist defines meq_tile, so every u_tile instance is timed flat
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design meq_slice

set tiles [get_cells u_tile*]
if {[llength $tiles] != 8} {
  puts "flat timing: [llength $tiles] tile instances, expected 8"
  exit 1
}

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean clock arrival once the tree is built,
# so the flag goes ahead of the constraints. Layouts without their trees
# are timed with ideal clocks.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}

read_sdc $::env(FLAT_SDC)

if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(FLAT_SLICE_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Nets without loads, such as unused sample bits and tie outputs, carry no parasitics
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# ============================================================================
# Reports
# ============================================================================

report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $out/hold.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt

# Skew and insertion delay across both levels
if {$propagated} {
  set clock_report_file $out/clocks.txt
  source [file dirname [info script]]/clock_report.tcl
  set out $::env(FLAT_OUT)
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# A design with no timed path gives an infinite slack, which is no pass
set failed 0
set figures [open $out/figures.txt w]
foreach {kind slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e6} {
    puts $figures [format "%-8s %-6s %s" $corner $kind "no path"]
    set failed 1
  } else {
    puts $figures [format "%-8s %-6s %8.1f ps" $corner $kind $slack]
    if {$slack < 0} {
      set failed 1
    }
  }
}
close $figures

puts "flat timing: [exec cat $out/figures.txt]"
exit $failed
