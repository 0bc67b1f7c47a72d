# ----------------------------------------------------------------------------
# grid_patch.tcl
# Via stacks where supply rails start east of SRAMs
# ----------------------------------------------------------------------------

# Rails that start east of an SRAM can stop short of the stripe in the macro
# halo and reach M5 only through a stack several microns east. The proc puts
# V2 and V3 on free M3 tracks over the start of each such rail and joins
# them on one M4 track to the grid's own M4 to M5 via under that stripe.
proc strengthen_rail_starts {{nets {VDD VSS}} {masters {fakeregfile_* fakeram_*}} {reach 1.0} {channel 3.0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set channel [expr {round($channel * $dbu)}]
  set margin [expr {round(0.5 * $dbu)}]
  set bin [expr {round(0.5 * $dbu)}]
  set rail_layer M2
  set column_layer M3
  set pad_layer M4
  set stripe_layer M5
  set max_columns 2
  set pad_tracks_each_side 4

  # Tech rules
  # Spacing along the preferred direction, across it and between corners,
  # and the shortest minimum-width piece that meets the minimum area, in um
  set clearance {}
  set shortest {}
  foreach {layer along across corner length} {
    M2 0.031 0.018 0.020 0.037
    V2 0.018 0.018 0.018 0
    M3 0.031 0.018 0.020 0.037
    V3 0.034 0.034 0.034 0
    M4 0.048 0.024 0.040 0.084
    V4 0.034 0.034 0.034 0
  } {
    set along [expr {round($along * $dbu)}]
    set across [expr {round($across * $dbu)}]
    set corner [expr {round($corner * $dbu)}]
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      dict set clearance $layer [list $along $across $corner]
    } else {
      dict set clearance $layer [list $across $along $corner]
    }
    dict set shortest $layer [expr {round($length * $dbu)}]
  }

  # Vias
  foreach via [$tech getVias] {
    if {[$via isDefault]} {
      dict set default_via [[$via getBottomLayer] getName] $via
    }
  }
  set lower_via [dict get $default_via $rail_layer]
  set middle_via [dict get $default_via $column_layer]
  foreach box [$lower_via getBoxes] {
    if {[[$box getTechLayer] getName] eq $rail_layer} {
      set rail_enclosure [expr {-[$box xMin]}]
    }
  }
  foreach box [$middle_via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set column_pitch [expr {[$box getDX] + [lindex [dict get $clearance [[$box getTechLayer] getName]] 0]}]
    }
  }

  # SRAMs
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $masters {
      if {[string match $pattern $master]} {
        lappend srams $inst
        break
      }
    }
  }

  # Rail starts without a stack
  # The grid's own via from M4 to each stripe width is kept for the new
  # stacks.
  set spots {}
  set top_vias {}
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set rails {}
    set stripes {}
    set stacks {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          set bottom [[$via getBottomLayer] getName]
          if {$bottom eq $rail_layer} {
            dict lappend stacks $y $x
          }
          if {$bottom eq $pad_layer && [[$via getTopLayer] getName] eq $stripe_layer} {
            foreach via_box [$via getBoxes] {
              if {[[$via_box getTechLayer] getName] eq $stripe_layer} {
                dict set top_vias $net_name [$via_box getDX] $via
              }
            }
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq $rail_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer eq $stripe_layer && [$box getDY] > [$box getDX]} {
          lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    foreach rail_box $rails {
      lassign $rail_box x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
      foreach sram $srams {
        set box [$sram getBBox]
        if {$x0 <= [$box xMax] || $x0 - [$box xMax] > $channel} {
          continue
        }
        if {$y < [$box yMin] - $channel || $y > [$box yMax] + $channel} {
          continue
        }
        set nearest inf
        if {[dict exists $stacks $y]} {
          foreach x [dict get $stacks $y] {
            if {$x >= [$box xMax] && $x <= $x1} {
              set nearest [expr {min($nearest, abs($x - $x0))}]
            }
          }
        }
        if {$nearest <= $reach} {
          break
        }
        set stripe {}
        foreach candidate $stripes {
          lassign $candidate stripe_x0 stripe_y0 stripe_x1 stripe_y1
          if {$stripe_x0 < [$box xMax] || $stripe_x1 > $x0 || $stripe_y0 > $y0 || $stripe_y1 < $y1} {
            continue
          }
          if {$stripe eq "" || $stripe_x0 > [lindex $stripe 0]} {
            set stripe $candidate
          }
        }
        lappend spots [list $net_name $rail_box $y $sram $nearest $stripe]
        break
      }
    }
  }

  # Channel windows
  set windows {}
  foreach spot $spots {
    lassign $spot net_name rail_box y sram
    set name [$sram getName]
    set x0 [lindex $rail_box 0]
    if {![dict exists $windows $name]} {
      dict set windows $name [list [expr {[[$sram getBBox] xMax] - $margin}] $y $x0 $y]
    }
    lassign [dict get $windows $name] window_x0 window_y0 window_x1 window_y1
    dict set windows $name [list $window_x0 [expr {min($window_y0, $y - $margin)}] \
      [expr {max($window_x1, $x0 + $reach + $margin)}] [expr {max($window_y1, $y + $margin)}]]
  }
  set windows [dict values $windows]

  set touches {{x0 y0 x1 y1} {
    upvar 1 windows windows
    foreach window $windows {
      lassign $window window_x0 window_y0 window_x1 window_y1
      if {$x1 >= $window_x0 && $x0 <= $window_x1 && $y1 >= $window_y0 && $y0 <= $window_y1} {
        return 1
      }
    }
    return 0
  }}

  # Obstacles
  # They are kept in rows of bin height, each shape in every row that its
  # clearance reaches.
  set add {{layer x0 y0 x1 y1 owner} {
    upvar 1 obstacles obstacles clearance clearance bin bin
    if {![dict exists $clearance $layer]} {
      return
    }
    for {set row [expr {($y0 - $bin) / $bin}]} {$row <= ($y1 + $bin) / $bin} {incr row} {
      dict lappend obstacles $layer,$row [list $x0 $y0 $x1 $y1 $owner]
    }
  }}
  set add_via {{via x y owner} {
    upvar 1 add add obstacles obstacles clearance clearance bin bin
    foreach box [$via getBoxes] {
      apply $add [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
    }
  }}

  set obstacles {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set net_name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![apply $touches [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          apply $add_via $via {*}[$box getViaXY] $net_name
        } else {
          apply $add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL" || ![apply $touches [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    set wire_shapes [odb::dbWireShapeItr]
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
      if {![apply $touches [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        apply $add_via $via {*}[$shape getViaXY] $net_name
      } else {
        apply $add [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net_name
      }
    }
  }

  # An instance whose master has pins or obstructions on the checked layers
  # blocks its whole box on those layers
  set master_layers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![apply $touches [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    set master [$inst getMaster]
    if {![dict exists $master_layers [$master getName]]} {
      set layers {}
      set master_boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend master_boxes {*}[$mpin getGeometry]
        }
      }
      foreach master_box $master_boxes {
        set layer [$master_box getTechLayer]
        if {$layer ne "NULL" && [dict exists $clearance [$layer getName]]} {
          dict set layers [$layer getName] 1
        }
      }
      dict set master_layers [$master getName] [dict keys $layers]
    }
    foreach layer [dict get $master_layers [$master getName]] {
      apply $add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
      apply $add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
    }
  }

  # Checks
  # Two shapes apart in both directions need the corner spacing in at least
  # one of them, as the router's checker measures it.
  set blocked {{layer x0 y0 x1 y1 net_name} {
    upvar 1 obstacles obstacles clearance clearance bin bin
    lassign [dict get $clearance $layer] space_x space_y corner
    for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
      if {![dict exists $obstacles $layer,$row]} {
        continue
      }
      foreach obstacle [dict get $obstacles $layer,$row] {
        lassign $obstacle other_x0 other_y0 other_x1 other_y1 owner
        set gap_x [expr {max($other_x0 - $x1, $x0 - $other_x1)}]
        set gap_y [expr {max($other_y0 - $y1, $y0 - $other_y1)}]
        if {$owner eq $net_name && $gap_x <= 0 && $gap_y <= 0} {
          continue
        }
        if {($gap_y <= 0 && $gap_x < $space_x) || ($gap_x <= 0 && $gap_y < $space_y)} {
          return 1
        }
        if {$gap_x > 0 && $gap_y > 0 && max($gap_x, $gap_y) < $corner} {
          return 1
        }
      }
    }
    return 0
  }}
  set via_shapes {{via x y skipped} {
    set shapes {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $skipped} {
        lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    return $shapes
  }}
  set span {{shapes layer} {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach shape $shapes {
      if {[lindex $shape 0] eq $layer} {
        lassign $shape layer shape_x0 shape_y0 shape_x1 shape_y1
        set x0 [expr {min($x0, $shape_x0)}]
        set y0 [expr {min($y0, $shape_y0)}]
        set x1 [expr {max($x1, $shape_x1)}]
        set y1 [expr {max($y1, $shape_y1)}]
      }
    }
    return [list $x0 $y0 $x1 $y1]
  }}

  # Stacks
  set column_tracks [[$block findTrackGrid [$tech findLayer $column_layer]] getGridX]
  set pad_tracks [[$block findTrackGrid [$tech findLayer $pad_layer]] getGridY]
  set pad_pitch [[$tech findLayer $pad_layer] getPitch]
  set pad_half [expr {[[$tech findLayer $pad_layer] getWidth] / 2}]
  set swires {}
  set counts {found 0 strengthened 0 no_stripe 0 no_track 0}
  set added_layers {}
  foreach spot $spots {
    lassign $spot net_name rail_box y sram nearest stripe
    lassign $rail_box x0 y0 x1 y1
    dict incr counts found
    set where [format "rail start %s %.3f %.3f east of %s, stack %s um away" $net_name \
      [expr {$x0 / double($dbu)}] [expr {$y / double($dbu)}] [$sram getName] \
      [expr {$nearest eq "inf" ? "none" : [format %.3f [expr {$nearest / double($dbu)}]]}]]
    if {$stripe eq ""} {
      dict incr counts no_stripe
      puts "$where: no $net_name stripe between the SRAM and the rail"
      continue
    }
    lassign $stripe stripe_x0 stripe_y0 stripe_x1 stripe_y1
    set centre [expr {($stripe_x0 + $stripe_x1) / 2}]
    set top_via [dict get $default_via $pad_layer]
    if {[dict exists $top_vias $net_name [expr {$stripe_x1 - $stripe_x0}]]} {
      set top_via [dict get $top_vias $net_name [expr {$stripe_x1 - $stripe_x0}]]
    }

    set pad_rows {}
    foreach track $pad_tracks {
      if {abs($track - $y) <= $pad_tracks_each_side * $pad_pitch} {
        lappend pad_rows [list [expr {abs($track - $y)}] $track]
      }
    }
    set chosen {}
    foreach pad_row [lsort -integer -index 0 $pad_rows] {
      set pad_y [lindex $pad_row 1]
      set pad_length [expr {max($stripe_x1 - $stripe_x0, [dict get $shortest $pad_layer])}]
      set top [apply $via_shapes $top_via $centre $pad_y $stripe_layer]
      lappend top [list $pad_layer [expr {$centre - $pad_length / 2}] [expr {$pad_y - $pad_half}] \
        [expr {$centre + $pad_length - $pad_length / 2}] [expr {$pad_y + $pad_half}]]
      set free 1
      foreach shape $top {
        if {[apply $blocked {*}$shape $net_name]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }

      set candidates {}
      foreach track $column_tracks {
        if {$track - $rail_enclosure >= $x0 && $track <= $x0 + $reach} {
          lappend candidates $track
        }
      }
      set columns {}
      foreach track [lsort -integer $candidates] {
        set too_close 0
        foreach other $columns {
          if {abs([lindex $other 0] - $track) < $column_pitch} {
            set too_close 1
          }
        }
        if {$too_close} {
          continue
        }
        set vias [concat [apply $via_shapes $lower_via $track $y ""] [apply $via_shapes $middle_via $track $pad_y ""]]
        lassign [apply $span $vias $column_layer] column_x0 column_y0 column_x1 column_y1
        set extra [expr {max(0, [dict get $shortest $column_layer] - ($column_y1 - $column_y0))}]
        set column_rect [list $column_layer $column_x0 [expr {$column_y0 - $extra / 2}] \
          $column_x1 [expr {$column_y1 + $extra - $extra / 2}]]
        lassign [lindex $top end] layer pad_x0 pad_y0 pad_x1 pad_y1
        lassign [apply $span $vias $pad_layer] via_x0 via_y0 via_x1 via_y1
        set pad_rect [list $pad_layer [expr {min($pad_x0, $via_x0)}] $pad_y0 [expr {max($pad_x1, $via_x1)}] $pad_y1]
        set shapes [concat $vias [list $column_rect $pad_rect]]
        set free 1
        foreach shape $shapes {
          if {[apply $blocked {*}$shape $net_name]} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend columns [list $track $column_rect $pad_rect $shapes]
          if {[llength $columns] == $max_columns} {
            break
          }
        }
      }
      if {[llength $columns] > 0} {
        set chosen [list $pad_y $top $columns]
        break
      }
    }
    if {$chosen eq ""} {
      dict incr counts no_track
      puts "$where: no free track"
      continue
    }

    # New shapes
    lassign $chosen pad_y top columns
    if {![dict exists $swires $net_name]} {
      dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    }
    set swire [dict get $swires $net_name]
    set shapes $top
    set tracks {}
    lassign [lindex $top end] layer pad_x0 pad_y0 pad_x1 pad_y1
    foreach other $columns {
      lassign $other track column_rect column_pad column_shapes
      lappend tracks [format %.3f [expr {$track / double($dbu)}]]
      lappend shapes {*}$column_shapes
      odb::dbSBox_create $swire $lower_via $track $y STRIPE
      odb::dbSBox_create $swire $middle_via $track $pad_y STRIPE
      odb::dbSBox_create $swire [$tech findLayer $column_layer] {*}[lrange $column_rect 1 end] STRIPE
      set pad_x0 [expr {min($pad_x0, [lindex $column_pad 1])}]
      set pad_x1 [expr {max($pad_x1, [lindex $column_pad 3])}]
    }
    odb::dbSBox_create $swire $top_via $centre $pad_y STRIPE
    odb::dbSBox_create $swire [$tech findLayer $pad_layer] $pad_x0 $pad_y0 $pad_x1 $pad_y1 STRIPE
    lappend shapes [list $pad_layer $pad_x0 $pad_y0 $pad_x1 $pad_y1]
    foreach shape $shapes {
      apply $add {*}$shape $net_name
      lassign $shape layer shape_x0 shape_y0 shape_x1 shape_y1
      if {$layer ne $rail_layer || $shape_x0 < $x0 || $shape_x1 > $x1 || $shape_y0 < $y0 || $shape_y1 > $y1} {
        dict set added_layers $layer 1
      }
    }
    dict incr counts strengthened
    puts [format "%s: V2 and V3 on %s tracks %s, %s track %.3f to the stripe at %.3f" \
      $where $column_layer [join $tracks " "] $pad_layer [expr {$pad_y / double($dbu)}] [expr {$centre / double($dbu)}]]
  }

  # Summary
  puts [format "rail starts east of SRAMs: %d found, %d strengthened, %d with no stripe in reach, %d with no free track" \
    [dict get $counts found] [dict get $counts strengthened] [dict get $counts no_stripe] [dict get $counts no_track]]
  puts "rail starts: shapes added outside the rails and stripes on [lsort [dict keys $added_layers]]"
  return [dict get $counts strengthened]
}
