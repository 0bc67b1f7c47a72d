# ----------------------------------------------------------------------------
# place.tcl
# Global and detailed placement of the slice
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
read_views
read_db $build/floorplan.odb
read_constraints

set block   [ord::get_db_block]
set density 0.70

# ============================================================================
# Pin registers
# ============================================================================

# The flop behind a port, through at most two buffers or inverters
proc port_flop {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set flop [string match SDFH* [[$inst getMaster] getName]]
      if {[$iterm getIoType] eq "INPUT" && $flop && $pin eq "D"} {
        return $inst
      }
      if {[$iterm getIoType] eq "OUTPUT" && $flop} {
        return $inst
      }
      set lone [expr {[$iterm getIoType] eq "INPUT" ? [$inst findITerm Y] : [$inst findITerm A]}]
      if {$lone ne "NULL" && [llength [$inst getITerms]] <= 4} {
        set next [$lone getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc pin_centre {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Seeds a flop near its pin; rows are chosen by the caller
proc seed {inst x y} {
  set site [dbu 0.054]
  set row  [dbu 0.270]
  set x [expr {max([dbu 0.432], ($x / $site) * $site)}]
  set y [expr {($y / $row) * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::seeded $inst
}

set seeded {}
set slots  {}
set core [$block getCoreArea]
set top_row    [expr {[$core yMax] - [dbu 0.270]}]
set bottom_row [$core yMin]

foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set flop [port_flop $port]
  if {$flop eq "" || [lsearch -exact $seeded $flop] >= 0} {
    continue
  }
  lassign [pin_centre $port] x y
  set width [[$flop getMaster] getWidth]
  if {[string match smp_* $port]} {
    set index [scan [regsub {.*\[(\d+)\]} $port {\1}] %d]
    set lane  [expr {$port eq "smp_valid" ? 0 : $index % 3}]
    seed $flop [expr {$x - $width / 2}] [expr {$top_row - $lane * [dbu 0.270]}]
  } elseif {[string match sym_* $port]} {
    seed $flop [expr {$x - $width / 2}] $bottom_row
  } elseif {[string match coef_out_* $port]} {
    set row  [expr {($y - [$core yMin]) / [dbu 0.270]}]
    dict incr slots $row
    set slot [dict get $slots $row]
    seed $flop [expr {[$core xMax] - $slot * ($width + [dbu 0.216])}] [expr {[$core yMin] + $row * [dbu 0.270]}]
  }
}
puts "pin registers seeded: [llength $seeded]"

# ============================================================================
# Regions for global placement
# ============================================================================

# The hub logic would otherwise drift east after the tiles and the trunk,
# far from the SRAMs that it reads. The regions hold during global
# placement only, so that repair buffers can sit anywhere.
source $build/regions.tcl

proc region {name box cells} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach cell $cells {
    set inst [$::block findInst $cell]
    if {$inst ne "NULL"} {
      $region addInst $inst
    }
  }
  puts "region $name: [llength [$region getRegionInsts]] cells"
  return $region
}

set regions [list \
  [region hub        $hub_box        $hub_cells] \
  [region correlator $correlator_box $correlator_cells]]

# ============================================================================
# First placement and scan chains
# ============================================================================

global_placement -density $density -skip_io
source [file dirname [info script]]/scan_stitch.tcl

# ============================================================================
# Timing-driven placement
# ============================================================================

global_placement -density $density -timing_driven -routability_driven -skip_io -incremental
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}
foreach region $regions {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
source [file dirname [info script]]/reports.tcl
file rename -force $reports/place_paths.txt $reports/design_paths.txt

# Setup repair before the clock tree shows what the trunk and the reset
# fan-out can reach; hold waits for the tree
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

write_def $build/place.def
write_db  $build/place.odb
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/congestion.tcl
