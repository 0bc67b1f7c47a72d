# ----------------------------------------------------------------------------
# handoff_modes.tcl
# Constraints of one mode as they resolve on a routed level at one corner
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set level        $::env(HANDOFF_LEVEL)
set mode         $::env(SDC_MODE)
set corner       $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

read_db $::env(HANDOFF_DB)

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
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Constraints
# ============================================================================

# Port budgets refer to the register nearest the mean clock arrival, which
# the constraints find on the built tree with one corner loaded, as sign-off
# times them. The register differs from corner to corner, so each corner
# gets its own file, and the wires are extracted first.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_OUT)/${level}_${mode}_[string tolower $corner].sdc
puts "handoff modes: $mode of $level at $corner with [llength [all_clocks]] clocks"
