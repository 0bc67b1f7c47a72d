# ----------------------------------------------------------------------------
# reports.tcl
# Timing, paths of interest and cell counts of one stage
# ----------------------------------------------------------------------------

# The caller sets the parasitics and names the stage
set reports $build/reports
file mkdir $reports

# ============================================================================
# Whole design
# ============================================================================

report_checks -path_delay max -group_path_count 10 -format full_clock -digits 1 \
  -fields {fanout cap slew} > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 \
  > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_design_area > $reports/${stage}_area.rpt

# ============================================================================
# Paths of interest
# ============================================================================

proc worst {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return [list "-" "-" "-"]
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] \
               [get_full_name [get_property $end startpoint]] \
               [get_full_name [get_property $end endpoint]]]
}

set tile_coef_pins [get_pins -of_objects [get_cells u_tile*] -filter "name =~ coef_*"]
set groups [list \
  "spine to coef_out"      [get_cells u_spine.spine_q*]     [get_cells u_spine.coef_out_q*] \
  "spine to tile coef"     [get_cells u_spine.spine_q*]     $tile_coef_pins \
  "reset synchronizer"     [get_cells u_reset_sync.rst_n_out*] [all_registers] \
  "sample pins"            [get_ports smp_*]                [all_registers] \
  "correlator products"    [get_cells u_singularity.prod_q*] [get_cells u_singularity.corr*] \
  "window store read"      [get_cells -filter "ref_name == fakeregfile_64x64" *] [all_registers] \
  "feed across the strip"  [get_cells u_feed.smp_q*]        [get_cells u_feed.ws1_q*] \
  "tile error to collect"  [get_cells u_tile*]              [get_cells u_error_collect.*] \
  "collect to hub error"   [get_cells u_error_collect.*]    [get_cells u_gradient.hub_err*] \
  "samples to tiles"       [get_cells u_feed.smp_q*]        [get_pins -of_objects [get_cells u_tile*] -filter "name =~ win_*"] \
  "tile symbol to output"  [get_cells u_tile*]              [get_cells u_symbol_out.*] \
]

set summary [open $reports/${stage}_paths.txt w]
file delete $reports/${stage}_paths.rpt
puts $summary [format "%-24s %9s  %s" path slack_ps "start -> end"]
foreach {name from to} $groups {
  lassign [worst $from $to] slack start end
  puts $summary [format "%-24s %9s  %s -> %s" $name $slack $start $end]
  report_checks -from $from -to $to -path_delay max -format full_clock -digits 1 \
    -fields {fanout cap slew} >> $reports/${stage}_paths.rpt
}
puts $summary ""
puts $summary [format "%-24s %9.1f" "worst setup slack" [worst_slack -max]]
puts $summary [format "%-24s %9.1f" "total negative slack" [total_negative_slack -max]]
puts $summary [format "%-24s %9.1f" "worst hold slack" [worst_slack -min]]
puts $summary [format "%-24s %9.1f" "total hold slack" [total_negative_slack -min]]
close $summary

# ============================================================================
# Scan enable tree and cell counts
# ============================================================================

set counts [open $reports/${stage}_cells.txt w]
set cells [get_cells *]
puts $counts [format "%-16s %d" cells [llength $cells]]
puts $counts [format "%-16s %d" scan_flops [llength [get_cells -filter "ref_name =~ SDFH*" *]]]
puts $counts [format "%-16s %d" lockup_latches [llength [get_cells scan_lockup_*]]]
puts $counts [format "%-16s %d" scan_en_fanout [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]]
close $counts
