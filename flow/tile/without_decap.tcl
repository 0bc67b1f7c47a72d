# ----------------------------------------------------------------------------
# without_decap.tcl
# Tile with spares, its decap taken out
# ----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/kit.tcl

read_db $::env(TILE_IN).odb

# The decap's metal is all that differs from the tile with spares, so
# timing views of this copy separate the decap's share of a change from
# that of the tie nets and the wires that the router moved
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "without decap: $removed decap cells removed"

write_db $::env(TILE_OUT).odb
