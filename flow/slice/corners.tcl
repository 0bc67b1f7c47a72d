# ----------------------------------------------------------------------------
# corners.tcl
# Slow and fast views for the clock tree and later
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# SS is read for setup and FF for hold. The SRAMs have one view, which
# serves both corners.
proc read_corner_views {} {
  global lef_dir lib_dir tiles
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_lef $lef_dir/fakeram_256x64.lef
  read_lef $tiles/meq_tile.lef

  define_corners ss ff
  foreach corner {ss ff} {
    set kit [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $tiles/meq_tile_${corner}.lib
  }
}

# Figures of a stage at both corners, one line each
proc corner_figures {stage} {
  set out [open $::build/reports/${stage}_corners.txt w]
  puts $out [format "%-8s %10s %12s %10s %12s" corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
  foreach corner {ss ff} {
    puts $out [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
}
