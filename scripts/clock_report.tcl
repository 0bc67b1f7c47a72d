# ----------------------------------------------------------------------------
# clock_report.tcl
# Skew and insertion delay of every clock per corner
# ----------------------------------------------------------------------------

# Sourced in a session that holds the design, its views and constraints
# with the clocks propagated. Writes to $clock_report_file, or to
# $reports/${stage}_clocks.rpt when a flow stage sources it.
if {![info exists clock_report_file]} {
  set clock_report_file $reports/${stage}_clocks.rpt
}
set corners [lmap scene [sta::scenes] {$scene name}]

set text ""
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach corner $corners {
    set scene [list -corner $corner]
    append text "# ==== $clock at $corner\n"

    # Insertion delay at the register clock pins, and at macro pins with
    # the tree inside the macro
    with_output_to_variable part {
      report_clock_latency -clock $clock {*}$scene -digits 1
      report_clock_latency -clock $clock {*}$scene -include_internal_latency -digits 1
    }
    append text $part

    # Skew between registers joined by a path
    with_output_to_variable part {
      report_clock_skew -setup -clock $clock {*}$scene -digits 1
      report_clock_skew -hold -clock $clock {*}$scene -digits 1
    }
    append text $part
  }
}

# ============================================================================
# Insertion delay by group of clock pins
# ============================================================================

# A pin's arrival property is the latest over the loaded corners for late
# arrivals and the earliest for early ones, so with both corners loaded the
# columns read the slow corner's late and the fast corner's early arrival
proc clock_pin_groups {} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clock [lindex [lmap item [get_property $pin clocks] {get_name $item}] 0]
    set group [expr {[string match u_tile*/* $name] ? "tile registers" : "top registers"}]
    dict lappend groups "$clock $group" $pin
  }
  foreach pin [get_pins -quiet {u_tile*/clk}] {
    if {![get_property $pin is_hierarchical]} {
      dict lappend groups "clk tile pins" $pin
    }
  }
  foreach pin [get_pins -quiet -hierarchical {*u_sram/clk *u_sram/rclk *u_sram/wclk}] {
    dict lappend groups "clk SRAM pins" $pin
  }
  return $groups
}

proc arrival_spread {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return [list 0 - - -]
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
              [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

append text "# ==== clock pin groups (ps)\n"
append text [format "%-26s %-12s %6s %8s %8s %8s\n" group arrival pins min mean max]
dict for {group pins} [clock_pin_groups] {
  foreach {label property} {"slow, late" arrival_max_rise "fast, early" arrival_min_rise} {
    lassign [arrival_spread $pins $property] count low mean high
    if {$count == 0} {
      append text [format "%-26s %-12s %6d %8s %8s %8s\n" $group $label 0 - - -]
    } else {
      append text [format "%-26s %-12s %6d %8.1f %8.1f %8.1f\n" $group $label $count $low $mean $high]
    }
  }
}

set out [open $clock_report_file w]
puts -nonewline $out $text
close $out
