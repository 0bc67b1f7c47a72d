# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name; SI stays open until the chains are stitched after placement
set block     [ord::get_db_block]
set scan_en   [$block findNet scan_en]
set swapped   0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  $flop setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

global_connect
puts [format "scan swap: %d flops" $swapped]
