# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed slice
# ----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
read_corner_views
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
set block [ord::get_db_block]

# ============================================================================
# Extracted parasitics and the cells before repair
# ============================================================================

# Timing reads the extraction only through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco_before.spef
}
set stage eco_before
source [file dirname [info script]]/reports.tcl
corner_figures $stage

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement

# Every net of a new, moved or resized cell loses its wires, because the
# router keeps the wires of a net and does not check that they still reach
# its pins
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# ============================================================================
# Detailed route of the changed nets
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $::env(SLICE_ROUTE_SECONDS) -verbose 1

filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_def $build/eco.def
write_db  $build/eco.odb

# ============================================================================
# Checks and extracted timing
# ============================================================================

proc marker_count {report} {
  set source [open $report]
  set count [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $count
}

detailed_route -check_only -output_drc $reports/eco_drc_final.rpt
set markers [marker_count $reports/eco_drc_final.rpt]
set checks [open $reports/eco_checks.txt w]
puts $checks [format "%-20s %d" router_violations $markers]
puts $checks [format "%-20s %d" antenna_violations [check_antennas -report_file $reports/eco_antenna.rpt]]
puts $checks [format "%-20s %d" wiring_faults [check_wiring]]
close $checks

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco.spef
}
set stage eco
source [file dirname [info script]]/reports.tcl
corner_figures $stage

set figures [open $reports/eco.figures w]
puts $figures [format "%-20s %d" router_markers $markers]
foreach corner {ss ff} {
  puts $figures [format "%-20s %.1f" setup_wns_${corner}_ps [worst_slack -max -corner $corner]]
  puts $figures [format "%-20s %.1f" hold_wns_${corner}_ps [worst_slack -min -corner $corner]]
}
close $figures
source $::env(SLICE_CLOCK_REPORT)
