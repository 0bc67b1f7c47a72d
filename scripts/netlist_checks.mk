# ----------------------------------------------------------------------------
# scripts/netlist_checks.mk
# Netlist checks of the tile and the slice
# ----------------------------------------------------------------------------

CHECK_DIR     := $(BUILD)/verif2
CHECK_THREADS := 2
CHECK_PDK     := $(FLOW_HOME)/platforms/asap7

# ============================================================================
# Inputs
# ============================================================================

# Synthesized netlists, whose stages folders guide the equivalence check
CHECK_SYNTH_meq_tile  ?= $(BUILD)/synth/meq_tile/synth.v
CHECK_SYNTH_meq_slice ?= $(BUILD)/synth/meq_slice/synth.v

# Layouts: the last stage present in each flow's build folder, unless named
CHECK_DEF_meq_tile    ?= $(lastword $(sort $(wildcard $(BUILD)/tile/[0-9]_[0-9]_*.def)) \
                                    $(wildcard $(BUILD)/tile/final.def))
CHECK_DEF_meq_slice   ?= $(lastword $(wildcard $(addprefix $(BUILD)/slice/, \
                           place.def cts.def groute.def final.def eco.def)))

# Abstract of the hardened tile that the slice layout was built with
CHECK_TILE_LEF        ?= $(firstword $(wildcard $(BUILD)/tile/views/meq_tile.lef) \
                                     $(BUILD)/slice/tile_stub/meq_tile.lef)

CHECK_SDC_meq_slice   := constraints/meq_slice.sdc

# ============================================================================
# Netlists written from the layouts
# ============================================================================

CHECK_NETLIST_meq_tile  ?= $(CHECK_DIR)/meq_tile/layout.v
CHECK_NETLIST_meq_slice ?= $(CHECK_DIR)/meq_slice/layout.v

CHECK_LEFS_meq_tile     :=
CHECK_LEFS_meq_slice    := $(CHECK_TILE_LEF) $(CHECK_PDK)/lef/fakeregfile_64x64.lef \
                           $(CHECK_PDK)/lef/fakeram_256x64.lef

CHECK_LAYOUT_RUN        := $(LAYOUT_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Layouts are read as they stand and never remade from here, because
# their flows are run by their own targets
define check_netlist
$(CHECK_DIR)/$(1)/layout.v: check-always scripts/layout_netlist.tcl
	@test -f "$(CHECK_DEF_$(1))" || { echo "netlist checks: no layout of $(1)"; exit 1; }
	@mkdir -p $$(@D)
	NETLIST_DEF=$(CHECK_DEF_$(1)) NETLIST_LEFS="$(CHECK_LEFS_$(1))" NETLIST_OUT=$$@ \
	  $(CHECK_LAYOUT_RUN) scripts/layout_netlist.tcl > $$(@D)/layout.log 2>&1 \
	  || { tail -20 $$(@D)/layout.log; rm -f $$@; exit 1; }
	@grep "^layout netlist" $$(@D)/layout.log
endef

$(eval $(call check_netlist,meq_tile))
$(eval $(call check_netlist,meq_slice))

# The slice is simulated with the tile's own netlist, or with its RTL
# when no tile layout exists yet
CHECK_TILE_FROM_RTL := $(if $(CHECK_DEF_meq_tile),,yes)
CHECK_SIM_TILE      := $(if $(CHECK_TILE_FROM_RTL),$(TILE_FILES),$(CHECK_NETLIST_meq_tile))

include tools/equiv.mk
include tools/netsim.mk

# ============================================================================
# Flat timing
# ============================================================================

CHECK_TIMING_DIR := $(CHECK_DIR)/timing
CHECK_CORNERS    := SS FF

# Parasitics extracted here from the routed layouts, unless named
CHECK_SPEF_meq_tile  ?= $(CHECK_TIMING_DIR)/meq_tile_extracted.spef
CHECK_SPEF_meq_slice ?= $(CHECK_TIMING_DIR)/meq_slice_extracted.spef

CHECK_TIMING_ENV  = FLAT_THREADS=$(CHECK_THREADS) FLAT_SDC=$(CHECK_SDC_meq_slice) \
                    FLAT_TILE_NETLIST=$(CHECK_NETLIST_meq_tile) \
                    FLAT_SLICE_NETLIST=$(CHECK_NETLIST_meq_slice)

# Estimates need the Liberty views of the macros
CHECK_VIEWS_meq_tile  :=
CHECK_VIEWS_meq_slice := $(dir $(CHECK_TILE_LEF))meq_tile_ss.lib \
                         $(CHECK_PDK)/lib/NLDM/fakeregfile_64x64.lib \
                         $(CHECK_PDK)/lib/NLDM/fakeram_256x64.lib

define check_parasitics
$(CHECK_TIMING_DIR)/$(1)_extracted.spef: check-always scripts/extract_spef.tcl
	@test -f "$(CHECK_DEF_$(1):.def=.odb)" || { echo "flat timing: no layout database of $(1)"; exit 1; }
	@mkdir -p $$(@D)
	EXTRACT_THREADS=$(CHECK_THREADS) EXTRACT_DB=$(CHECK_DEF_$(1):.def=.odb) EXTRACT_SPEF=$$@ \
	  $(CHECK_LAYOUT_RUN) scripts/extract_spef.tcl > $(CHECK_TIMING_DIR)/$(1)_extract.log 2>&1 \
	  || { grep "^extract" $(CHECK_TIMING_DIR)/$(1)_extract.log; tail -5 $(CHECK_TIMING_DIR)/$(1)_extract.log; \
	       rm -f $$@; exit 1; }
	@grep "^extract" $(CHECK_TIMING_DIR)/$(1)_extract.log

$(CHECK_TIMING_DIR)/$(1)_estimate.spef: check-always scripts/estimate_spef.tcl
	@test -f "$(CHECK_DEF_$(1))" || { echo "flat timing: no layout of $(1)"; exit 1; }
	@mkdir -p $$(@D)
	ESTIMATE_THREADS=$(CHECK_THREADS) ESTIMATE_DEF=$(CHECK_DEF_$(1)) ESTIMATE_SPEF=$$@ \
	  ESTIMATE_LEFS="$(CHECK_LEFS_$(1))" ESTIMATE_LIBS="$(CHECK_VIEWS_$(1))" \
	  $(CHECK_LAYOUT_RUN) scripts/estimate_spef.tcl > $(CHECK_TIMING_DIR)/$(1)_estimate.log 2>&1 \
	  || { tail -20 $(CHECK_TIMING_DIR)/$(1)_estimate.log; rm -f $$@; exit 1; }
endef

$(eval $(call check_parasitics,meq_tile))
$(eval $(call check_parasitics,meq_slice))

# ============================================================================
# Tile views against flat timing
# ============================================================================

# The worst boundary paths each way are timed from the tile's view of the
# corner and then flat through the same tile pins, setup at SS and hold at FF
CHECK_BOUNDARY_COUNT     := 20
CHECK_BOUNDARY_TOLERANCE := 2.5
CHECK_BOUNDARY_SS        := setup
CHECK_BOUNDARY_FF        := hold
CHECK_TILE_VIEW_SS       := $(dir $(CHECK_TILE_LEF))meq_tile_ss.lib
CHECK_TILE_VIEW_FF       := $(dir $(CHECK_TILE_LEF))meq_tile_ff.lib

CHECK_BOUNDARY_SCRIPTS   := scripts/boundary_timing.tcl scripts/compare_boundary.py

# ============================================================================
# Timing runs
# ============================================================================

# Each corner runs in sessions of its own, so that no corner takes
# another's delays. The view session goes first, because the flat one
# times the paths that it lists. Any failure sets failed, and the
# comparison's own result is left in boundary.
# Run name, corner, clocks, slice SPEF, tile SPEF, tile view or nothing
define check_timing_corner
mkdir -p $(CHECK_TIMING_DIR)/$(1)_$(2); \
rm -f $(CHECK_TIMING_DIR)/$(1)_$(2)/boundary*.txt; \
boundary=0; \
if [ -n "$(6)" ]; then \
  start=$$(date +%s.%N); \
  BOUNDARY_THREADS=$(CHECK_THREADS) BOUNDARY_CORNER=$(2) BOUNDARY_CHECK=$(CHECK_BOUNDARY_$(2)) \
    BOUNDARY_COUNT=$(CHECK_BOUNDARY_COUNT) BOUNDARY_VIEW=$(6) BOUNDARY_NETLIST=$(CHECK_NETLIST_meq_slice) \
    BOUNDARY_SDC=$(CHECK_SDC_meq_slice) BOUNDARY_SPEF=$(4) \
    BOUNDARY_OUT=$(CHECK_TIMING_DIR)/$(1)_$(2)/boundary_view.txt \
    $(CHECK_LAYOUT_RUN) scripts/boundary_timing.tcl > $(CHECK_TIMING_DIR)/$(1)_$(2)_boundary.log 2>&1 \
    || boundary=1; \
  view_seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
fi; \
start=$$(date +%s.%N); \
$(CHECK_TIMING_ENV) FLAT_CORNER=$(2) FLAT_OUT=$(CHECK_TIMING_DIR)/$(1)_$(2) \
  FLAT_CLOCKS=$(3) FLAT_SLICE_SPEF=$(4) FLAT_TILE_SPEF=$(5) \
  $(if $(6),FLAT_BOUNDARY_PATHS=$(CHECK_TIMING_DIR)/$(1)_$(2)/boundary_view.txt) \
  $(CHECK_LAYOUT_RUN) scripts/flat_timing.tcl > $(CHECK_TIMING_DIR)/$(1)_$(2).log 2>&1; \
status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
printf '%-33s %s exit %d %8s s\n' flat-timing-$(1)-$(2) $$result $$status $$seconds; \
cat $(CHECK_TIMING_DIR)/$(1)_$(2)/figures.txt 2>/dev/null \
  || tail -5 $(CHECK_TIMING_DIR)/$(1)_$(2).log; \
[ $$status -eq 0 ] || failed=1; \
if [ -n "$(6)" ]; then \
  python3 scripts/compare_boundary.py --corner $(2) --count $(CHECK_BOUNDARY_COUNT) \
    --tolerance $(CHECK_BOUNDARY_TOLERANCE) --view $(CHECK_TIMING_DIR)/$(1)_$(2)/boundary_view.txt \
    --flat $(CHECK_TIMING_DIR)/$(1)_$(2)/boundary_flat.txt --out $(CHECK_TIMING_DIR)/$(1)_$(2) \
    > $(CHECK_TIMING_DIR)/$(1)_$(2)_compare.log 2>&1 || boundary=1; \
  if [ $$boundary -eq 0 ]; then result=PASS; else result=FAIL; fi; \
  printf '%-33s %s exit %d %8s s\n' flat-timing-$(1)-$(2)-boundary $$result $$boundary $$view_seconds; \
  grep "^boundary timing" $(CHECK_TIMING_DIR)/$(1)_$(2)_boundary.log \
    || tail -5 $(CHECK_TIMING_DIR)/$(1)_$(2)_boundary.log; \
  cat $(CHECK_TIMING_DIR)/$(1)_$(2)_compare.log; \
  [ $$boundary -eq 0 ] || failed=1; \
fi;
endef

# Every corner runs even after a failure
# Run name, clocks, slice SPEF, tile SPEF, boundary comparison or nothing
define check_timing
@failed=0; \
$(foreach corner,$(CHECK_CORNERS),$(call check_timing_corner,$(1),$(corner),$(2),$(3),$(4),$(if $(5),$(CHECK_TILE_VIEW_$(corner))))) \
exit $$failed
endef

flat-timing: $(CHECK_NETLIST_meq_tile) $(CHECK_NETLIST_meq_slice) scripts/flat_timing.tcl \
             $(CHECK_BOUNDARY_SCRIPTS) $(CHECK_SPEF_meq_slice) $(CHECK_SPEF_meq_tile)
	$(call check_timing,routed,propagated,$(CHECK_SPEF_meq_slice),$(CHECK_SPEF_meq_tile),boundary)

# The SS session given the tile's FF view must fail the comparison on its
# tolerance. Only the comparison's result counts here.
flat-timing-boundary-fault: $(CHECK_NETLIST_meq_tile) $(CHECK_NETLIST_meq_slice) scripts/flat_timing.tcl \
                            $(CHECK_BOUNDARY_SCRIPTS) $(CHECK_SPEF_meq_slice) $(CHECK_SPEF_meq_tile)
	@$(call check_timing_corner,fault_ff_view,SS,propagated,$(CHECK_SPEF_meq_slice),$(CHECK_SPEF_meq_tile),$(CHECK_TILE_VIEW_FF)) \
	if [ $$boundary -eq 0 ]; then \
	  echo "flat-timing-boundary-fault: the comparison passed with the FF view at SS"; exit 1; \
	elif ! grep -q "ps apart" $(CHECK_TIMING_DIR)/fault_ff_view_SS/boundary.txt 2>/dev/null; then \
	  echo "flat-timing-boundary-fault: the comparison failed, but not on its tolerance"; exit 1; \
	else \
	  echo "flat-timing-boundary-fault: the comparison failed as it must"; \
	fi

# Trial before routing: parasitics estimated from placement, and clocks
# ideal unless both layouts have their trees, so its slacks say nothing
# about sign-off
CHECK_ESTIMATE_CLOCKS ?= ideal

flat-timing-estimate: $(CHECK_NETLIST_meq_tile) $(CHECK_NETLIST_meq_slice) scripts/flat_timing.tcl \
                      $(CHECK_TIMING_DIR)/meq_slice_estimate.spef $(CHECK_TIMING_DIR)/meq_tile_estimate.spef
	$(call check_timing,estimate,$(CHECK_ESTIMATE_CLOCKS),$(CHECK_TIMING_DIR)/meq_slice_estimate.spef,$(CHECK_TIMING_DIR)/meq_tile_estimate.spef)

# ============================================================================
# Entry
# ============================================================================

# Every check runs even after a failure, and the entry fails if any did
netlist-checks:
	@$(MAKE) --no-print-directory -k equiv-meq_tile-synth equiv-meq_tile-layout \
	  equiv-meq_slice-synth equiv-meq_slice-layout scan-shift-tile scan-shift-slice \
	  reset-sim-tile reset-sim-slice

check-always:

.PHONY: flat-timing flat-timing-estimate flat-timing-boundary-fault netlist-checks check-always
