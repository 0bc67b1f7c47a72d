# ----------------------------------------------------------------------------
# views.tcl
# Abstract and one corner's timing view of the routed tile
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/kit.tcl

set views_dir $::env(TILE_VIEWS)
file mkdir $views_dir

read_db $::env(TILE_IN).odb

# ==========================================================================
# Constraints without driving cells
# ==========================================================================

# A driving cell on the clock port would be counted into every arc of the
# view, so top-level set_driving_cell commands are dropped here and the
# flow sets SDC_VIEWS for constraints that guard their own
set source [open $::env(TILE_SDC)]
set kept {}
set command {}
foreach line [split [read $source] \n] {
  append command $line \n
  if {[string match {*\\} $line] || ![info complete $command]} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    append kept $command
  }
  set command {}
}
close $source

set views_sdc $views_dir/meq_tile_views.sdc
set sink [open $views_sdc w]
puts -nonewline $sink $kept
close $sink

read_tree_constraints $views_sdc
extract_parasitics -ext_model_file $platform_dir/$rc_rules -for_timing

# ==========================================================================
# Views
# ==========================================================================

set corner_name [string tolower $corner]
write_timing_model -library_name meq_tile_$corner_name $views_dir/meq_tile_$corner_name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/meq_tile.lef
}
