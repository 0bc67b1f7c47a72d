# ----------------------------------------------------------------------------
# spare_plan.tcl
# Spare cell and decap plan of both levels
# ----------------------------------------------------------------------------

# ============================================================================
# Spare groups
# ============================================================================

# Every spare is named spare_<group>_<index>, and each group's inputs go to
# its own tie cell spare_<group>_tie on the net spare_<group>_low
set spare_prefix         spare
set spare_threshold      R
set spare_gates          {INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1}
set spare_flop           SDFHx1
set spare_tie            TIELOx1

# A point of a served area lies at most this far from a group's centre,
# in um along both axes together
set spare_reach          40.0

# Cells of one group lie within this distance of the group's centre, and
# they start in rows of about this width, in um
set spare_group_radius   10.0
set spare_block_width    4.0

# A group's centre may leave its grid point by this much, in um along each
# axis, for the least occupied spot, on bins of spare_bin
set spare_centre_shift   6.0
set spare_bin            2.0

# The slice's control area starts this far east of the SRAM columns, in um
set spare_sram_gap       2.0

# Flops of a group by area kind
set spare_control_flops  4
set spare_datapath_flops 2

# ============================================================================
# Decap and filler
# ============================================================================

set decap_cells          {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set filler_cells         {FILLER FILLERxp5}

# Gate capacitance of one decap finger, taken as the input pin of INVx1 at
# TT, whose two devices have the same fins and gate length
set decap_finger_ff      0.62
