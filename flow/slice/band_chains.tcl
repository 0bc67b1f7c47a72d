# ----------------------------------------------------------------------------
# band_chains.tcl
# Repeater chains for the buses along the bands
# ----------------------------------------------------------------------------

# Each long bus bit becomes one wire along its band, cut by a repeater at
# every station, and every sink hangs on the nearest station. Left
# to repair, a bit with sinks at two tiles and the trunk register got one
# buffer tree per sink, which put two to three wires of each bit across the
# south band. The chain nets are kept out of later repair.
set chain_cell    BUFx4f_ASAP7_75t_L
set chain_reach   30.0
set chain_count   0
set chain_buffers 0

# Stations stand at the tiles' western edges. Under the tiles' centres they
# put the spine's last hop and the trunk's first across the same stretch
# around the trunk register and doubled the band's use there.
set stations {}
foreach site $tile_sites {
  lappend stations [expr {[lindex $site 1] + 1.0}]
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double([dbu 1.0])}] [expr {$y / double([dbu 1.0])}]]
}

# Stations from the driver outwards, each with the sinks that it feeds
proc chain_plan {driver_x sinks direction} {
  global stations chain_reach
  set order [expr {$direction > 0 ? $stations : [lreverse $stations]}]
  set plan {}
  foreach station $order {
    if {$direction * ($station - $driver_x) >= -10.0} {
      lappend plan [list $station {}]
    }
  }
  set last -1
  foreach item $sinks {
    lassign $item pin x
    if {$direction * ($x - $driver_x) <= $chain_reach} {
      continue
    }
    # The nearest station short of the sink, so that no chain runs past a
    # sink and back
    set index -1
    for {set i 0} {$i < [llength $plan]} {incr i} {
      set station [lindex $plan $i 0]
      if {$direction * ($x - $station) < 0} {
        continue
      }
      if {$index < 0 || abs($x - $station) < abs($x - [lindex $plan $index 0])} {
        set index $i
      }
    }
    if {$index < 0} {
      continue
    }
    lset plan $index 1 [concat [lindex $plan $index 1] [list $pin]]
    set last [expr {max($last, $index)}]
  }
  return [lrange $plan 0 $last]
}

proc chain_net {net y tag} {
  global chain_cell chain_count chain_buffers
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  set driver_x [lindex [pin_xy $driver] 0]
  set sinks [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    list $pin [lindex [pin_xy $pin] 0]
  }]
  set built 0
  foreach direction {1 -1} {
    set plan [chain_plan $driver_x $sinks $direction]
    if {[llength $plan] == 0} {
      continue
    }
    incr chain_count
    set next {}
    for {set i [expr {[llength $plan] - 1}]} {$i >= 0} {incr i -1} {
      lassign [lindex $plan $i] x loads
      set name chain_${tag}_${chain_count}_$i
      insert_buffer -buffer_cell $chain_cell -load_pins [concat $loads $next] \
        -location [list $x $y] -buffer_name $name -net_name $name
      set buffer [get_cells ${name}*]
      set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      set next [get_pins -of_objects $buffer -filter "direction == input"]
      incr chain_buffers
      incr built
    }
  }
  if {$built > 0} {
    set_dont_touch $net
  }
  return $built
}

# Synthesis feeds some far sinks from the flop's output and others from the
# inverter behind it, so that both polarities of a bit would run along the
# band. Each far sink of the flop's output gets an inverter of its own on
# the inverted net instead, and one chain carries the bit.
set invert_count 0
proc invert_far_sinks {output inverted flop_x} {
  global chain_reach invert_count
  set master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  set block  [ord::get_db_block]
  set source [sta::sta_to_db_net $inverted]
  foreach pin [get_pins -of_objects $output -filter "direction == input"] {
    lassign [pin_xy $pin] x y
    if {abs($x - $flop_x / double([dbu 1.0])) <= $chain_reach} {
      continue
    }
    incr invert_count
    set iterm [sta::sta_to_db_pin $pin]
    set gate  [odb::dbInst_create $block $master chain_invert_$invert_count]
    set net   [odb::dbNet_create $block chain_inverted_$invert_count]
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    [$gate findITerm A] connect $source
    [$gate findITerm Y] connect $net
  }
}

# A spine or trunk bit runs on the row of its trunk register, so that the
# chains pass the register block straight through
set trunk_rows [dict create]
foreach cell [get_cells u_spine.trunk_q*] {
  if {[regexp {trunk_q\\?\[(\d+)\\?\]} [get_full_name $cell] -> bit]} {
    lassign [[$block findInst [get_full_name $cell]] getLocation] x y
    dict set trunk_rows $bit [expr {$y / double([dbu 1.0]) + 0.135}]
  }
}

# The flop's own output net and the nets behind a buffer or an inverter on it
proc chain_flops {pattern low high tag} {
  set rows [expr {int(($high - $low) / 0.270)}]
  set index 0
  foreach flop [get_cells $pattern] {
    set output [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]]
    set nets [list $output]
    foreach load [get_pins -of_objects $output -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set y [expr {$low + 0.135 + (($index * 37) % $rows) * 0.270}]
    if {[regexp {(spine|trunk)_q\\?\[(\d+)\\?\]} [get_full_name $flop] -> kind bit]
        && [dict exists $::trunk_rows $bit]} {
      set y [dict get $::trunk_rows $bit]
    }
    lassign [[$::block findInst [get_full_name $flop]] getLocation] flop_x flop_y

    # A buffer or inverter behind the flop stands by it, so that the chain
    # starts at the flop and not where placement pulled the gate
    foreach net [lrange $nets 1 end] {
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      [$::block findInst [get_full_name $driver]] setLocation $flop_x [expr {$flop_y + [dbu 0.270]}]
    }
    if {[llength $nets] > 1} {
      invert_far_sinks $output [lindex $nets 1] $flop_x
    }
    foreach net $nets {
      chain_net $net $y $tag
    }
    incr index
  }
}

# Nets driven by block output pins
proc chain_pins {pattern low high tag} {
  set rows [expr {int(($high - $low) / 0.270)}]
  set index 0
  foreach pin [get_pins $pattern] {
    set y [expr {$low + 0.135 + (($index * 37) % $rows) * 0.270}]
    chain_net [get_nets -of_objects $pin] $y $tag
    incr index
  }
}

# ============================================================================
# South band: spine and trunk, data and valid
# ============================================================================

set south_low  1.0
set south_high [expr {$south_band - 1.5}]
chain_flops u_spine.spine_q*  $south_low $south_high spine
chain_flops u_spine.trunk_q*  $south_low $south_high trunk
chain_flops u_spine.spine_vq* $south_low $south_high spine
chain_flops u_spine.trunk_vq* $south_low $south_high trunk

# Settings that reach every tile or the correlator
chain_flops u_register_file.*  $south_low $south_high setting

# Tile errors to their collection registers and on to the hub. The tile's
# error leaves its pin 330 ps into the clock at SS, and the hops of 84 um
# took 54 to 68 ps with the common repeater, so this chain gets a stronger one
set chain_cell BUFx6f_ASAP7_75t_L
chain_pins  u_tile*/err*        $south_low $south_high error
set chain_cell BUFx4f_ASAP7_75t_L
chain_flops u_error_collect.coll_q* $south_low $south_high error

# ============================================================================
# North band: samples and their history
# ============================================================================

set north_low  [expr {$die_height - $north_band + 1.5}]
set north_high [expr {$die_height - 1.5}]
chain_flops u_feed.smp_q*     $north_low $north_high feed
chain_flops u_feed.ws1_q*     $north_low $north_high feed
chain_flops u_feed.ws2_q*     $north_low $north_high feed

global_connect
puts "band chains: $chain_count chains, $chain_buffers repeaters, $invert_count sink inverters"
