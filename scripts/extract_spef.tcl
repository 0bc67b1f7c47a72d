# ----------------------------------------------------------------------------
# extract_spef.tcl
# Extracted parasitics of one routed level as SPEF
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(EXTRACT_THREADS)

# ============================================================================
# Views and layout
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}

read_def $::env(EXTRACT_DEF)

# A placed layout has no signal wires and would give an empty extraction
set routed 0
set signal 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "extract: $routed of $signal signal nets routed"
if {$routed < $signal} {
  puts "extract: $::env(EXTRACT_DEF) is not fully routed"
  exit 1
}

# ============================================================================
# Extraction
# ============================================================================

# The kit's rules hold one model, which serves both timing corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
