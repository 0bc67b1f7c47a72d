# ----------------------------------------------------------------------------
# estimate_spef.tcl
# Placement-estimated parasitics of one level as SPEF
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set_thread_count $::env(ESTIMATE_THREADS)

# ============================================================================
# Views and layout
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}

read_def $::env(ESTIMATE_DEF)

# ============================================================================
# Estimate
# ============================================================================

source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimate: [llength [[ord::get_db_block] getNets]] nets written to $::env(ESTIMATE_SPEF)"
