# ----------------------------------------------------------------------------
# thresholds.tcl
# SLVT share and threshold recovery by slack
# ----------------------------------------------------------------------------

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

proc output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each SLVT cell with slack above the margin tries its RVT twin, then its
# LVT twin, from the cell with the most slack down, and keeps the first
# that leaves the slack through it above the margin. Clock tree cells keep
# their threshold, so that the tree's balance does not move.
proc recover_thresholds {margin limit} {
  set before [slvt_share]
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_SL $master]} {
      continue
    }
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    set clock_cell 0
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack > $margin} {
      lappend candidates [list $slack $inst $master]
    }
  }

  set swapped 0
  foreach item [lsort -real -decreasing -index 0 $candidates] {
    lassign $item slack inst master
    set base [string range $master 0 end-3]
    set kept 0
    foreach vt {R L} {
      set twin [lindex [get_lib_cells -quiet */${base}_$vt] 0]
      if {$twin eq ""} {
        continue
      }
      replace_cell $inst $twin
      if {[output_slack $inst] > $margin} {
        set kept 1
        break
      }
    }
    if {$kept} {
      incr swapped
    } else {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }

  set after [slvt_share]
  puts [format "thresholds: %d of %d SLVT cells swapped, SLVT share %.1f%% before, %.1f%% after" \
    $swapped [llength $candidates] [expr {100 * $before}] [expr {100 * $after}]]
  if {$after > $limit} {
    error [format "thresholds: SLVT share %.1f%% over the limit of %.0f%%" [expr {100 * $after}] [expr {100 * $limit}]]
  }
  return [list $before $after]
}
