# ----------------------------------------------------------------------------
# extract_spef.tcl
# Extracted parasitics of one routed level as SPEF
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(EXTRACT_THREADS)

# ============================================================================
# Layout
# ============================================================================

# The routed database keeps the layer resistances that the flow extracted
# with. The kit's LEF has none, and a layout read from it was given guessed
# values (1.4 times the flow's resistance), so it is not read here.
read_db $::env(EXTRACT_DB)

set unset_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 && [$layer getResistance] <= 0} {
    lappend unset_layers [$layer getName]
  }
}
if {[llength $unset_layers] > 0} {
  puts "extract: no resistance on [join $unset_layers {, }]"
  exit 1
}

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
  puts "extract: $::env(EXTRACT_DB) is not fully routed"
  exit 1
}

# ============================================================================
# Extraction
# ============================================================================

# The kit's rules hold one model, which serves both timing corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
