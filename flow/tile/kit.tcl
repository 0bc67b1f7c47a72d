# ----------------------------------------------------------------------------
# kit.tcl
# Technology, cell views and wire values of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner       [expr {[info exists ::env(TILE_CORNER)] ? $::env(TILE_CORNER) : "SS"}]

set_thread_count $::env(TILE_THREADS)

# ==========================================================================
# Physical views
# ==========================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ==========================================================================
# Timing views
# ==========================================================================

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
