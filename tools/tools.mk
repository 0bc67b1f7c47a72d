# ----------------------------------------------------------------------------
# tools/tools.mk
# Tool executables and their fixed settings
# ----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# Thread counts are pinned so that runs repeat exactly
SYNTH_THREADS  := 4
LAYOUT_THREADS := 4

-include tools/sim.mk
