# ----------------------------------------------------------------------------
# view_timing.tcl
# Port timing of a routed level against its clock pins
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corner       $::env(VIEW_CORNER)
set_thread_count $::env(VIEW_THREADS)
set started      [clock seconds]

# ============================================================================
# Libraries of the corner
# ============================================================================

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Netlist, constraints and parasitics
# ============================================================================

read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# The constraints are those that the views were written from, without
# driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_property $clock name]
  }
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc port_slew {port} {
  return [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
}

# The macro at a path's far end, whose own view the figure rests on. The
# SRAMs' Liberty views don't mark them as macros, so any cell outside the
# kit's standard cells counts.
proc macro_of {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *_ASAP7_75t_* $master]} {
    return -
  }
  return $master
}

proc write_row {args} {
  puts $::table [join $args \t]
}

set table [open $::env(VIEW_OUT) w]
puts $table "# Port timing of $::env(VIEW_TOP) at $corner from scripts/view_timing.tcl, in ps and fF"
write_row port direction clock kind value slew load macro

# ============================================================================
# Inputs: setup and hold at the port
# ============================================================================

# Each figure is the port's own check as a block model gives it: data delay
# from the port, less the capturing clock's delay from its port, plus the
# register's setup or hold. The constraints' derates stay in, as they do in
# the view's checks. The clock's delay is taken as its arrival less its
# edge, because the view counts it under set_max_delay -ignore_clock_latency
# too, where the timer's own clock delay is zero.
set input_count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} {
    continue
  }
  incr input_count
  set slew  [format %.3f [port_slew $port]]
  set found 0
  foreach {kind delay} {setup max hold min} {
    set worst [dict create]
    foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 4 -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end is_output_delay]} {
        continue
      }
      set start   [get_property [lindex [get_property $end points] 0] arrival]
      set data    [expr {[ps [$end data_arrival_time]] - $start}]
      set latency [expr {[ps [$end target_clk_arrival]] - [ps [$end target_clk_time]]}]
      set margin  [ps [$end margin]]
      if {$kind eq "setup"} {
        set value [expr {$data - $latency + $margin}]
      } else {
        set value [expr {$latency - $data + $margin}]
      }
      set pin [clock_port [get_property $end endpoint_clock]]
      if {![dict exists $worst $pin] || $value > [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $value [macro_of [get_property $end endpoint]]]
      }
    }
    dict for {pin figure} $worst {
      lassign $figure value macro
      write_row $name input $pin $kind [format %.3f $value] $slew - $macro
      set found 1
    }
  }
  if {!$found} {
    write_row $name input - none - $slew - -
  }
}

# ============================================================================
# Outputs: clock to output
# ============================================================================

# A view's delay arcs carry no derate, because the top's constraints derate
# them as cell delays, so the derates are taken off before the outputs and
# the clock tree are timed
unset_timing_derate

set output_count 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  incr output_count
  set load [format %.3f [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]]
  set found 0
  foreach {kind delay} {output_max max output_min min} {
    set extreme [dict create]
    foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 4 -endpoint_path_count 1] {
      set start [get_property $end startpoint]
      if {[$end is_unconstrained] || [llength [get_ports -quiet [get_full_name $start]]]} {
        continue
      }
      set clock [get_property $end startpoint_clock]
      set value [expr {[ps [$end data_arrival_time]] - [ps [lindex [$clock waveform] 0]]}]
      set pin   [clock_port $clock]
      if {![dict exists $extreme $pin]
          || ($kind eq "output_max" && $value > [lindex [dict get $extreme $pin] 0])
          || ($kind eq "output_min" && $value < [lindex [dict get $extreme $pin] 0])} {
        dict set extreme $pin [list $value [macro_of $start]]
      }
    }
    dict for {pin figure} $extreme {
      lassign $figure value macro
      write_row $name output $pin $kind [format %.3f $value] [format %.3f [port_slew [get_ports $pin]]] \
        $load $macro
      set found 1
    }
  }
  if {!$found} {
    write_row $name output - none - - $load -
  }
}

# ============================================================================
# Clock pins: insertion delay to the registers
# ============================================================================

# The latency runs on into macros by their own clock tree delays, as the
# view's insertion delay does. The timer gives it as a report alone, whose
# first sink line names the earliest pin and whose last the latest.
dict for {name clock_name} $clock_ports {
  with_output_to_variable text [list report_clock_latency -clock [get_clocks $clock_name] \
                                  -include_internal_latency -digits 3]
  set rise  [string first "rise -> rise" $text]
  set fall  [string first "fall -> fall" $text]
  set block [string range $text $rise [expr {$fall > $rise ? $fall : "end"}]]
  set total {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$}
  set sinks [regexp -all -inline -line {network latency (\S+)$} $block]
  if {$rise < 0 || ![regexp -line $total $block -> early late] || ![llength $sinks]} {
    puts "view timing: no clock latency of $clock_name"
    exit 1
  }
  set slew [format %.3f [port_slew [get_ports $name]]]
  write_row $name input $name latency_max $late $slew - [macro_of [get_pins [lindex $sinks end]]]
  write_row $name input $name latency_min $early $slew - [macro_of [get_pins [lindex $sinks 1]]]
}

close $table
puts "view timing: $input_count inputs, $output_count outputs, [dict size $clock_ports] clocks at $corner\
      in [expr {[clock seconds] - $started}] s"
