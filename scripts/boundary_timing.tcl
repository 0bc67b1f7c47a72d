# ----------------------------------------------------------------------------
# boundary_timing.tcl
# Worst tile boundary paths timed from the tile's view
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(BOUNDARY_CORNER)
set check        $::env(BOUNDARY_CHECK)
set count        $::env(BOUNDARY_COUNT)
set_thread_count $::env(BOUNDARY_THREADS)
set started      [clock seconds]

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
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# The tile's view stands in for its netlist
read_liberty $::env(BOUNDARY_VIEW)

# ============================================================================
# Netlist, constraints and parasitics
# ============================================================================

read_verilog $::env(BOUNDARY_NETLIST)
link_design meq_slice

set tiles [get_cells u_tile*]
if {[llength $tiles] != 8} {
  puts "boundary timing: [llength $tiles] tile instances, expected 8"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BOUNDARY_SPEF)

# ============================================================================
# Boundary paths
# ============================================================================

# Ports are left out at the far end, because their budgets count from the
# mean clock arrival, which this session takes over the top registers alone
# and the flat one over the tile registers as well
set top_registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne "meq_tile"} {
    lappend top_registers $cell
  }
}
set tile_inputs  [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

# Enough candidates per clock group that the worst checks survive the filter
set candidates [expr {4 * $count}]

set table [open $::env(BOUNDARY_OUT) w]
puts $table "# Tile boundary $check paths of meq_slice at $corner from the tile's view, in ps"
puts $table [join {direction check pin startpoint endpoint slack} \t]

set delay [dict get {setup max hold min} $check]
set found [dict create]
foreach {direction side} [list into [list -from $top_registers -to $tile_inputs] \
                                out  [list -through $tile_outputs -to $top_registers]] {
  set rows {}
  foreach end [find_timing_paths {*}$side -path_delay $delay -group_path_count $candidates \
                 -endpoint_path_count 1 -sort_by_slack] {
    if {![$end is_check]} {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    set pin   [expr {$direction eq "into" ? $stop : $start}]
    lappend rows [list $direction $check $pin $start $stop [sta::time_sta_ui [$end slack]]]
  }
  set rows [lrange [lsort -real -index 5 $rows] 0 [expr {$count - 1}]]
  foreach row $rows {
    puts $table [join [lreplace $row 5 5 [format %.3f [lindex $row 5]]] \t]
  }
  dict set found $direction [llength $rows]
}
close $table

puts "boundary timing: [dict get $found into] paths into and [dict get $found out] out of the tiles,\
      $check at $corner in [expr {[clock seconds] - $started}] s"
