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

set out [open $clock_report_file w]
puts -nonewline $out $text
close $out
