# ----------------------------------------------------------------------------
# trunk.tcl
# Spine trunk nets kept on the upper band layers
# ----------------------------------------------------------------------------

# M4 and M6 carry the band's horizontal wires at well under the average
# signal resistance, so the trunk from the spine source register to the
# tiles and the east column is held to M4 to M7
set trunk_layers M4-M7

# Nets from the spine source register through buffers and inverters
proc trunk_nets {} {
  set nets {}
  set front [get_nets -of_objects [get_pins -of_objects [get_cells u_spine.spine_q*] -filter "direction == output"]]
  while {[llength $front] > 0} {
    lappend nets {*}$front
    set next {}
    foreach load [get_pins -of_objects $front -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set front $next
  }
  return $nets
}

set trunk [trunk_nets]
set_net_routing -layers $trunk_layers $trunk
puts "trunk: [llength $trunk] nets on $trunk_layers"
