# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set chains     17
set tile_count 8
set column     4.0

# ============================================================================
# Clock of each scan flop
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Walks back through buffers and clock gates to the clock port
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set through [$inst findITerm CLK]
    if {$through eq "NULL"} {
      set through [$inst findITerm A]
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set by_clock [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $port]} {
    error "scan stitch: [$inst getName] has no clock port ($port)"
  }
  lassign [centre_of $inst] x y
  dict lappend by_clock $port [list $inst $x $y]
}

# ============================================================================
# Chain order
# ============================================================================

# Columns of a few microns, taken south to north and north to south in turn
proc serpentine {flops} {
  set step [dbu $::column]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set lane [expr {$x / $step}]
    set key [expr {$lane % 2 ? -$y : $y}]
    lappend keyed [list $lane $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend order $item
  }
  set order [lsort -integer -index 0 $order]
  return [lmap item $order {lindex $item 2}]
}

# A chain must not end on the first stage of a synchronizer
proc fix_end {chain} {
  set last [lindex $chain end]
  if {[string match {*.first*} [$last getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

set clk_flops [lsort -integer -index 1 [dict get $by_clock clk]]
set per_tile  [expr {int(ceil([llength $clk_flops] / double($tile_count)))}]
set order     {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set group [lrange $clk_flops [expr {$tile * $per_tile}] [expr {($tile + 1) * $per_tile - 1}]]
  set group [lsort -integer -index 2 $group]
  set half  [expr {([llength $group] + 1) / 2}]
  lappend order [fix_end [serpentine [lrange $group 0 [expr {$half - 1}]]]]
  lappend order [fix_end [serpentine [lrange $group $half end]]]
}
lappend order [fix_end [serpentine [dict get $by_clock cfg_clk]]]

# ============================================================================
# Wiring
# ============================================================================

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc thread {chain first_net} {
  set net $first_net
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  return $net
}

set lockup [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set tile     [$block findInst u_tile[expr {$chain / 2}]]
  set tile_pin [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  $tile_pin disconnect
  set tail [thread [lindex $order $chain] $port_net]

  # Low-transparent lock-up latch ahead of the tile, which is clocked later
  set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
  set q_net [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm D]   connect $tail
  [$latch findITerm CLK] connect [[$tile findITerm clk] getNet]
  [$latch findITerm Q]   connect $q_net
  $tile_pin connect $q_net
  set box [$tile_pin getBBox]
  $latch setLocation [$box xMin] [expr {[[$tile getBBox] yMin] - [dbu 2.0]}]
  $latch setPlacementStatus PLACED
}

# Configuration chain: the port was tied low in the RTL, through a buffer
# that now takes the chain instead of the tie
set chain    [expr {$chains - 1}]
set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set tail     [thread [lindex $order $chain] $port_net]
set out_net  [[$block findBTerm "scan_out\[$chain\]"] getNet]
set driver   [driver_of $out_net]
if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $tail
} else {
  if {$driver ne ""} {
    $driver disconnect
  }
  set drive [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$drive findITerm A] connect $tail
  [$drive findITerm Y] connect $out_net
  lassign [centre_of [lindex $order $chain end]] x y
  $drive setLocation $x $y
  $drive setPlacementStatus PLACED
}
global_connect

set lengths [lmap chain $order {llength $chain}]
puts "scan stitch: chain lengths $lengths"
