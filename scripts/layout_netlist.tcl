# ----------------------------------------------------------------------------
# layout_netlist.tcl
# Verilog netlist written from a layout
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Views and layout
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}

read_def $::env(NETLIST_DEF)

# ============================================================================
# Netlist
# ============================================================================

# Physical cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "layout netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical masters left out"
