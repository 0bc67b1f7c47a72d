# ----------------------------------------------------------------------------
# handoff_layout.tcl
# Netlists and extracted parasitics of a routed level
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level        $::env(HANDOFF_LEVEL)
set out          $::env(HANDOFF_OUT)/$level
set_thread_count $::env(HANDOFF_THREADS)

read_db $::env(HANDOFF_DB)

# ============================================================================
# Netlists
# ============================================================================

# Physical cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $out.v
write_verilog -include_pwr_gnd ${out}_pg.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit's rules hold one model, so one extraction serves the SS and the
# FF corner and is written under both names
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${out}_ss.spef
file copy -force ${out}_ss.spef ${out}_ff.spef

puts "handoff layout: [llength [[ord::get_db_block] getInsts]] instances,\
      [llength $physical] physical masters left out of $level.v"
