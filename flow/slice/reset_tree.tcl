# ----------------------------------------------------------------------------
# reset_tree.tcl
# Core reset fan-out buffered by place
# ----------------------------------------------------------------------------

# Loads are binned by place, each bin gets a buffer at its centre, and the
# bins of one column of the strip share a second buffer. repair_design then
# only has to carry the few column nets from mid-strip, where left alone it
# strung long chains across the strip.
set reset_leaf_cell    BUFx4f_ASAP7_75t_SL
set reset_column_cell  BUFx12f_ASAP7_75t_SL
set reset_bin_width    24.0
set reset_bin_height   16.0
set reset_column_width 98.0
set reset_bin_least    4

proc load_places {net keep} {
  set places {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] in $keep} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {$found} {
      lappend places [list $pin $x $y]
    }
  }
  return $places
}

# One buffer for each bin that holds enough loads, at the loads' centre
proc buffer_bins {places width height least cell name} {
  set bins [dict create]
  foreach item $places {
    lassign $item pin x y
    dict lappend bins [list [expr {$x / [dbu $width]}] [expr {$y / [dbu $height]}]] $item
  }
  set buffers 0
  dict for {key items} $bins {
    if {[llength $items] < $least} {
      continue
    }
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count) / [dbu 1.0]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count) / [dbu 1.0]}]
    insert_buffer -buffer_cell $cell -load_pins [lmap item $items {lindex $item 0}] \
      -location [list $x $y] -buffer_name $name -net_name $name
    incr buffers
  }
  return $buffers
}

proc reset_tree {driver keep name} {
  set net  [get_nets -of_objects $driver]
  set bins [buffer_bins [load_places $net $keep] $::reset_bin_width $::reset_bin_height \
              $::reset_bin_least $::reset_leaf_cell ${name}_leaf]
  set columns [buffer_bins [load_places $net $keep] $::reset_column_width [expr {2 * $::die_height}] \
                 2 $::reset_column_cell ${name}_column]
  puts "reset tree $name: $bins bin buffers, $columns column buffers"
}

# ============================================================================
# Both polarities of the synchronized reset
# ============================================================================

set reset_out    [get_pins -of_objects [lindex $reset_sync 1] -filter "direction == output"]
set reset_invert [lmap inst $reset_inverters {get_full_name $inst}]
reset_tree $reset_out $reset_invert reset_high
foreach inverter $reset_inverters {
  reset_tree [get_pins -of_objects $inverter -filter "direction == output"] {} reset_low
}
