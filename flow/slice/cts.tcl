# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, repair at both corners and legalization
# ----------------------------------------------------------------------------

source [file dirname [info script]]/corners.tcl
read_corner_views
read_db $build/place.odb
read_constraints
source [file dirname [info script]]/trunk.tcl
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins off the macro tree
# ============================================================================

# The tree builder would put the SRAMs on the macro tree with the tiles,
# ahead of the registers that exchange data with them. Each SRAM clock pin
# is taken off its net here and joined after the tree to the leaf net of
# the nearest register that was on the same net.
proc nearest_register {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$other getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$other getAvgXY] found ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set sram_hangs {}
foreach inst [concat [instances_of fakeregfile_64x64] [instances_of fakeram_256x64]] {
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [nearest_register $iterm]
    if {$register eq ""} {
      error "cts: no register shares the clock of [$inst getName]/$pin"
    }
    lappend sram_hangs $iterm $register
    $iterm disconnect
  }
}
puts "sram clock pins taken off: [expr {[llength $sram_hangs] / 2}]"

# ============================================================================
# Trees
# ============================================================================

# The root is the clk pin at the centre of the south edge, and the tiles are
# balanced by the insertion delay that their timing views state
set_cts_config -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The routed leaves in the hub came out over the clock slew limit of 320 ps
# at the window store's read registers, so the tree aims lower
set_max_transition 200 -clock_path [all_clocks]
clock_tree_synthesis -sink_clustering_size 24 -sink_clustering_max_diameter 40

foreach {iterm register} $sram_hangs {
  $iterm connect [[$register findITerm CLK] getNet]
}
detailed_placement

# ============================================================================
# Constraints against the built tree
# ============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stage cts_built
source [file dirname [info script]]/reports.tcl
corner_figures $stage

# ============================================================================
# Repair at both corners
# ============================================================================

repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage cts
source [file dirname [info script]]/reports.tcl
corner_figures $stage

# ============================================================================
# Results
# ============================================================================

write_def $build/cts.def
write_db  $build/cts.odb
source $::env(SLICE_CLOCK_REPORT)
