# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# ==========================================================================
# Swap
# ==========================================================================

# The kit's scan flop has only QN, like the plain flop it replaces, so the
# data polarity is kept and the chains invert from stage to stage.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# odb cannot swap to a master with more pins, so each flop is rebuilt under its own name
proc swap_scan_flops {block scan_enable} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }

  return $swapped
}

# ==========================================================================
# Stitching
# ==========================================================================

# Fixed slice registers are dont_touch, which odb also applies to their pins
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes one vertical strip of the core and snakes through it in
# columns, starting at the column next to the scan pins in the middle.
proc order_chain {flops column_width reverse} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column $x $y $flop]
  }

  set columns [lsort -unique -integer [lmap item $keyed {lindex $item 0}]]
  if {$reverse} {
    set columns [lreverse $columns]
  }

  set ordered {}
  set upward 1
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $keyed $column]
    set members [lsort -integer -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend ordered [lindex $item 3]
    }
    set upward [expr {!$upward}]
  }
  return $ordered
}

proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Removes the cells that drive a net without loads, and their inputs' cones
proc remove_unloaded_net {net} {
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set other_outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set other_outputs 1
      }
    }
    if {$other_outputs} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      if {![net_has_loads $input_net]} {
        remove_unloaded_net $input_net
      }
    }
  }
}

proc stitch_chain {block flops scan_in scan_out} {
  set in_net [[$block findBTerm $scan_in] getNet]
  set previous $in_net
  foreach flop $flops {
    reconnect [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      reconnect [$flop findITerm QN] $previous
    }
  }

  # The RTL ties scan_out low; its tie and port buffer go, and the last QN drives the port
  set out_term [$block findBTerm $scan_out]
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL" && ![net_has_loads $old_net]} {
    remove_unloaded_net $old_net
  }
  $out_term connect $previous
}

proc stitch_scan_chains {block chains column_width} {
  set flops [scan_flops $block]
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [inst_centre $flop] 0] $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]

  # Chains take equal counts of flops from west to east
  set total [llength $keyed]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set members [lmap item [lrange $keyed $first $last] {lindex $item 1}]
    set ordered [order_chain $members $column_width [expr {$chain < $chains / 2}]]
    stitch_chain $block $ordered "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend lengths [llength $ordered]
  }
  return $lengths
}

# ==========================================================================
# Scan enable tree
# ==========================================================================

# Nets of the enable tree, from the port through buffers and inverters
proc enable_tree_nets {block scan_enable} {
  set nets {}
  set pending [list [[$block findBTerm $scan_enable] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Placement repairs leave the enable alone under case analysis, so every
# tree net with more loads than the fanout gets one buffer for each cluster
# of nearby loads
proc buffer_scan_enable {block scan_enable buffer_master fanout column_width} {
  set master [[ord::get_db] findMaster $buffer_master]
  set buffers 0

  foreach net [enable_tree_nets $block $scan_enable] {
    set keyed {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [inst_centre [$iterm getInst]] x y
        lappend keyed [list [expr {$x / $column_width}] $y $iterm]
      }
    }
    if {[llength $keyed] <= $fanout} {
      continue
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    for {set first 0} {$first < [llength $keyed]} {incr first $fanout} {
      set cluster [lrange $keyed $first [expr {$first + $fanout - 1}]]
      set leaf [odb::dbNet_create $block "scan_enable_leaf_$buffers"]
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$buffers"]
      set sum_x 0
      set sum_y 0
      foreach item $cluster {
        set iterm [lindex $item 2]
        lassign [inst_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        reconnect $iterm $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
  }
  return $buffers
}
