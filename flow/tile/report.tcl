# ----------------------------------------------------------------------------
# report.tcl
# Placed timing, area and cell figures of the tile
# ----------------------------------------------------------------------------

set report_dir [file dirname $::env(TILE_OUT)]/reports
set stage      [file tail $::env(TILE_OUT)]
file mkdir $report_dir

# ==========================================================================
# Timing
# ==========================================================================

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/$stage.hold.rpt
report_failing_paths -format tsv -max_count 40 -file $report_dir/$stage.failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

# ==========================================================================
# Figures
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set slvt  0
set flops 0
set cell_area 0.0
set tap_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
# Scan enable tree: buffers and the largest fanout below the port
set tree_buffers 0
set tree_fanout  0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set figures [open $report_dir/$stage.figures w]
foreach {name value} [list \
  setup_wns_ps      [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps      [format %.1f [sta::total_negative_slack -max]] \
  hold_wns_ps       [format %.1f [sta::worst_slack -min]] \
  cells             $cells \
  scan_flops        $flops \
  scan_en_buffers   $tree_buffers \
  scan_en_fanout    $tree_fanout \
  slvt_share_pct    [format %.1f [expr {100.0 * $slvt / $cells}]] \
  cell_area_um2     [format %.1f $cell_area] \
  core_area_um2     [format %.1f $core_area] \
  utilization_pct   [format %.1f [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]] {
  puts $figures [format "%-18s %s" $name $value]
  puts [format "figure %-18s %s" $name $value]
}
close $figures
