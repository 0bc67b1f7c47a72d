# ----------------------------------------------------------------------------
# pdn.tcl
# Supply grid of the slice from rails to M9
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 run at twice the stock pitch to leave the bands' M4 and M6
# tracks to the spine trunk and the window fan-out
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32  -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64  -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.00

# M8 and M9 carry no signals, so they are filled to the widest strap and
# closest wide-metal spacing that the rules allow, which puts two or three
# straps of each rail under every bump
add_pdn_stripe -grid core -layer M8 -width 1.920 -spacing 1.080 -pitch 6.00  -offset 1.00
add_pdn_stripe -grid core -layer M9 -width 1.920 -spacing 1.080 -pitch 6.00  -offset 1.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch break the via spacing rule, and V8 cuts
# break the GDS wire check
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -max_rows 6 -max_columns 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# ============================================================================
# Tiles: M6 supply pins up to the M7 straps
# ============================================================================

define_pdn_grid -macro -cells meq_tile -name tiles -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# SRAMs: M4 supply pins up through M5, M6 and M7 straps
# ============================================================================

# The grid halo stays inside the row halo, so the rails that end at an SRAM
# still meet a core strap
define_pdn_grid -macro -cells {fakeregfile_64x64 fakeram_256x64} -name srams \
  -voltage_domains CORE -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.50
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.00

# Each SRAM draws about 10 mA, which the core M7 pitch would send up to
# 10 um along the M6 straps, so the SRAMs get M7 straps of their own. M5
# runs at half the pitch of the first grid, which dropped 21.5 mV at a
# register file, to double the cuts onto the M4 pins and into M6.
add_pdn_stripe -grid srams -layer M7 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 1.00
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen
