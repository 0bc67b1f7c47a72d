# ----------------------------------------------------------------------------
# place.tcl
# Global and detailed placement of the slice
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
read_views
read_db $build/floorplan.odb

# Placement times func with scan_en held. Left free, its one net of 11,000
# loads is timing-driven placement's worst and pulls the hub's logic apart.
set ::SDC_MODE func
read_constraints
source $build/plan.tcl

set block   [ord::get_db_block]
set density 0.70

# ============================================================================
# Pin registers
# ============================================================================

# Signal pins of an instance, supply pins left out
proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# The flop behind a port, through at most two single-output cells (buffers,
# inverters and the synchronous reset gate), and the cells passed on the way
proc port_flop {port} {
  set net   [[$::block findBTerm $port] getNet]
  set gates {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set input  [expr {[[$::block findBTerm $port] getIoType] eq "INPUT"}]
    set wanted [expr {$input ? "INPUT" : "OUTPUT"}]
    set ends   [lmap iterm [$net getITerms] {
      if {[$iterm getIoType] ne $wanted || [$iterm getSigType] in {POWER GROUND}} continue
      set iterm
    }]
    if {[llength $ends] != 1} {
      return ""
    }
    set iterm [lindex $ends 0]
    set inst  [$iterm getInst]
    set pin   [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {!$input || $pin eq "D"} {
        return [list $inst $gates]
      }
      return ""
    }
    set other [lmap term [signal_iterms $inst] {
      if {[$term getIoType] eq $wanted} continue
      set term
    }]
    if {$input} {
      set other [lmap term $other {expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]}}]
    }
    if {[llength $other] != 1 || [[lindex $other 0] getNet] eq "NULL"} {
      return ""
    }
    lappend gates $inst
    set net [[lindex $other 0] getNet]
  }
  return ""
}

proc pin_centre {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Seeds a cell near a point; rows are chosen by the caller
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
  set port  [$bterm getName]
  set found [port_flop $port]
  if {$found eq ""} {
    continue
  }
  lassign $found flop gates
  if {[lsearch -exact $seeded $flop] >= 0} {
    continue
  }
  lassign [pin_centre $port] x y
  set width [[$flop getMaster] getWidth]
  if {[string match smp_* $port]} {
    set index [scan [regsub {.*\[(\d+)\]} $port {\1}] %d]
    set lane  [expr {$port eq "smp_valid" ? 0 : $index % 3}]
    set row   [expr {$top_row - $lane * [dbu 0.270]}]
    seed $flop [expr {$x - $width / 2}] $row
    foreach gate $gates {
      seed $gate [expr {$x + $width / 2 + [dbu 0.054]}] $row
    }
  } elseif {[string match sym_* $port]} {
    seed $flop [expr {$x - $width / 2}] $bottom_row
  } elseif {[string match coef_out_* $port]} {
    set row  [expr {($y - [$core yMin]) / [dbu 0.270]}]
    dict incr slots $row
    set slot [dict get $slots $row]
    seed $flop [expr {[$core xMax] - $slot * ($width + [dbu 0.216])}] [expr {[$core yMin] + $row * [dbu 0.270]}]
  }
}
puts "pin registers seeded: [llength [lsearch -all -inline -glob [lmap inst $seeded {[$inst getMaster] getName}] SDFH*]]"
puts "pin cells seeded: [llength $seeded]"

# ============================================================================
# Core reset synchronizer
# ============================================================================

# The synchronizer sits at mid-strip in the south band, so that its output
# tree spans half the strip each way. The buffers that synthesis put on its
# output are taken out, because they were grouped by name and not by place,
# and repair_design builds the tree anew.
proc buffers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} $master]} {
      continue
    }
    if {[string match BUF* $master]} {
      lappend found [$inst getName]
    }
    lappend found {*}[buffers_behind [[$inst findITerm Y] getNet]]
  }
  return $found
}

set reset_sync [lmap name {u_reset_sync.first u_reset_sync.rst_n_out} {
  lindex [get_cells "${name}*"] 0
}]
set reset_net [[[$block findInst [get_full_name [lindex $reset_sync 1]]] findITerm QN] getNet]
set reset_buffers [buffers_behind $reset_net]
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}$reset_buffers
}
puts "reset tree: [llength $reset_buffers] synthesis buffers removed"

# Inverters straight behind the synchronizer stand beside it
set reset_inverters [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
  [get_pins -of_objects [lindex $reset_sync 1] -filter "direction == output"]] \
  -filter "direction == input"] -filter "ref_name =~ INV*"]

set reset_x [dbu [expr {$die_width / 2 - 6.0}]]
set reset_y [dbu [expr {$south_band / 2}]]
foreach cell [concat $reset_sync $reset_inverters] {
  set inst [$block findInst [get_full_name $cell]]
  seed $inst $reset_x $reset_y
  set reset_x [expr {$reset_x + [[$inst getMaster] getWidth] + [dbu 0.216]}]
}

# ============================================================================
# Trunk register and local reset registers
# ============================================================================

# The trunk register stands in the south band between tiles 3 and 4, so
# that the hub-to-trunk and trunk-to-east-end hops are each half the strip
set tile3 [[$block findInst u_tile3] getBBox]
set tile4 [[$block findInst u_tile4] getBBox]
set trunk_x [expr {([$tile3 xMax] + [$tile4 xMin]) / 2}]
set trunk_flops [lsort -dictionary [lmap cell [get_cells u_spine.trunk_*] {get_full_name $cell}]]
set trunk_rows 150
set trunk_columns [expr {([llength $trunk_flops] + $trunk_rows - 1) / $trunk_rows}]
set trunk_pitch [dbu 4.320]
set trunk_left [expr {$trunk_x - $trunk_columns * $trunk_pitch / 2}]
set index 0
foreach name $trunk_flops {
  set inst [$block findInst $name]
  set column [expr {$index / $trunk_rows}]
  set row    [expr {2 + $index % $trunk_rows}]
  seed $inst [expr {$trunk_left + $column * $trunk_pitch}] [expr {$bottom_row + $row * [dbu 0.270]}]
  incr index
}
puts "trunk registers seeded: $index"

# The reset gate in front of each trunk and coef_out register stands beside
# it, so that the trunk reaches the register's own column and the gate is
# not pulled halfway along the band
proc seed_gate {flop} {
  set net [[$flop findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    if {[regexp {^(AND|NOR|NAND|OR|AO|OA|INV)} [[$gate getMaster] getName]]} {
      lassign [$flop getLocation] x y
      seed $gate [expr {$x + [[$flop getMaster] getWidth] + [dbu 0.054]}] $y
      return 1
    }
  }
  return 0
}

set gates 0
foreach cell [get_cells {u_spine.trunk_* u_spine.coef_out_*}] {
  set inst [$block findInst [get_full_name $cell]]
  if {[lsearch -exact $seeded $inst] >= 0 && [$inst findITerm D] ne "NULL"} {
    incr gates [seed_gate $inst]
  }
}
puts "register gates seeded: $gates"

# Local reset registers of the trunk and of the coef_out column stand with
# the registers they reset; the others follow their loads in placement
set local_trunk [$block findInst [get_full_name [lindex [get_cells u_spine.rst_local_q[1]*] 0]]]
seed $local_trunk [expr {$trunk_left - $trunk_pitch}] [expr {$bottom_row + 52 * [dbu 0.270]}]
set local_east [$block findInst [get_full_name [lindex [get_cells u_spine.rst_local_q[2]*] 0]]]
seed $local_east [expr {[$core xMax] - [dbu 6.0]}] [expr {([$core yMin] + [$core yMax]) / 2}]

# ============================================================================
# First window stage
# ============================================================================

# The first window stage stands in the north band at mid-strip, so that the
# sample words of every position reach it in half the strip and the second
# stage carries them on to the hub
set ws1_flops [lsort -dictionary [lmap cell [get_cells {u_feed.ws1_q* u_feed.ws_sel_q*}] {get_full_name $cell}]]
set ws1_rows 84
set ws1_columns [expr {([llength $ws1_flops] + $ws1_rows - 1) / $ws1_rows}]
set ws1_left [expr {$trunk_x - $ws1_columns * $trunk_pitch / 2}]
set ws1_bottom [dbu [expr {$die_height - $north_band + 1.08}]]
set index 0
foreach name $ws1_flops {
  set inst [$block findInst $name]
  set column [expr {$index / $ws1_rows}]
  set row    [expr {$index % $ws1_rows}]
  seed $inst [expr {$ws1_left + $column * $trunk_pitch}] [expr {$ws1_bottom + $row * [dbu 0.270]}]
  incr index
}
puts "first window stage seeded: $index"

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

source [file dirname [info script]]/band_chains.tcl
source [file dirname [info script]]/reset_tree.tcl
source [file dirname [info script]]/trunk.tcl

# Every switching input gets a buffer of its own at the pin, and outputs
# leave their pin registers directly. Port buffering and repair_design
# leave a net under case analysis alone, so scan_en is released for them
# and gets its port buffer and tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Pin registers, their reset gates and the reset synchronizer stay where
# they were legalized
foreach inst $seeded {
  $inst setPlacementStatus FIRM
}
set stage place_design
source [file dirname [info script]]/reports.tcl

# Setup repair before the clock tree shows what the trunk and the reset
# fan-out can reach; hold waits for the tree
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
set stage place
source [file dirname [info script]]/reports.tcl

# ============================================================================
# Global route with the trunk on its layers
# ============================================================================

set stage place_groute
source [file dirname [info script]]/congestion.tcl
estimate_parasitics -global_routing
source [file dirname [info script]]/reports.tcl

global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set stage place_repaired
source [file dirname [info script]]/reports.tcl

# ============================================================================
# Results
# ============================================================================

write_def $build/place.def
write_db  $build/place.odb
