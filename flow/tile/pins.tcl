# ----------------------------------------------------------------------------
# pins.tcl
# Tile pins on the north and south edges
# ----------------------------------------------------------------------------

proc bus_bits {bus} {
  set bits {}
  foreach port [get_ports -quiet "${bus}\[*\]"] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  if {[llength $bits] == 0} {
    set bits [list [list 0 [get_full_name [get_ports $bus]]]]
  }
  return [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
}

proc bus_range {bus first count} {
  return [lrange [bus_bits $bus] $first [expr {$first + $count - 1}]]
}

# Spreads the pins evenly between the corner keep-outs, each on a track of
# its own; tracks are taken upward so that no pin falls into a keep-out
proc place_edge {pins y} {
  global die_width pin_layer pin_track_pitch pin_track_offset pin_corner_keepout
  set count [llength $pins]
  set span  [expr {$die_width - 2 * $pin_corner_keepout - $pin_track_pitch}]
  set step  [expr {$span / ($count - 1)}]
  if {$step < 2 * $pin_track_pitch} {
    error "pins: $count pins do not fit one edge at two tracks each"
  }
  set index 0
  foreach pin $pins {
    set track [expr {int(ceil(($pin_corner_keepout + $index * $step - $pin_track_offset) / $pin_track_pitch))}]
    set x [expr {$pin_track_offset + $track * $pin_track_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set taps [expr {[llength [bus_bits win_own]] / 14}]
set centre_tap [expr {($taps - 1) / 2}]

# ==========================================================================
# North edge
# ==========================================================================

# Window taps west to east, own before cross within each tap
set north {}
for {set tap 0} {$tap < $taps} {incr tap} {
  lappend north {*}[bus_range win_own   [expr {14 * $tap}] 14]
  lappend north {*}[bus_range win_cross [expr {14 * $tap}] 14]
}

place_edge $north $die_height

# ==========================================================================
# South edge
# ==========================================================================

# Coefficient taps west to east, with the centre tap split around a middle
# group of control, symbol, error and scan pins, so that clk is near the centre
set south {}
for {set tap 0} {$tap < $centre_tap} {incr tap} {
  lappend south {*}[bus_range coef_own   [expr {16 * $tap}] 16]
  lappend south {*}[bus_range coef_cross [expr {16 * $tap}] 16]
}
lappend south {*}[bus_range coef_own [expr {16 * $centre_tap}] 16]
lappend south {*}[bus_bits cma_radius] coef_load {*}[bus_bits sym] rst_n
lappend south clk
lappend south scan_en {*}[bus_bits scan_in] {*}[bus_bits scan_out] {*}[bus_bits err]
lappend south {*}[bus_range coef_cross [expr {16 * $centre_tap}] 16]
for {set tap [expr {$centre_tap + 1}]} {$tap < $taps} {incr tap} {
  lappend south {*}[bus_range coef_own   [expr {16 * $tap}] 16]
  lappend south {*}[bus_range coef_cross [expr {16 * $tap}] 16]
}

place_edge $south 0

set placed [expr {[llength $north] + [llength $south]}]
set ports  [llength [get_ports *]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports placed"
}
puts "pins: [llength $north] north, [llength $south] south"
