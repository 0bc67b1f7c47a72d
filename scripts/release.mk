# ----------------------------------------------------------------------------
# scripts/release.mk
# Releases 1.1 and 1.2: patched RTL copy, its bench and the ECOs' checks
# ----------------------------------------------------------------------------

# The frozen RTL of release 1.0 stays as it is, so that its layout can be
# rebuilt. The RTL and test changes of release 1.1 are a patch, applied to
# a copy of the sources in the build folder. A patched file takes the
# patch's date, so that the copy is new to make only when its content is.

RELEASE_DIR   := $(BUILD)/release
RELEASE_SRC   := $(RELEASE_DIR)/src
RELEASE_PATCH := eco/release-1.1.patch
RELEASE_TREE  := Makefile tools model tb tests models designs design.json rtl constraints

# ============================================================================
# Patched copy
# ============================================================================

$(RELEASE_SRC)/design.json: $(RELEASE_PATCH) $(shell git ls-files $(RELEASE_TREE) 2>/dev/null)
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	cp -rp $(RELEASE_TREE) $(RELEASE_SRC)/
	patch -p1 -s -d $(RELEASE_SRC) < $(RELEASE_PATCH)
	find $(RELEASE_SRC) -type f -newer $(RELEASE_PATCH) -exec touch -r $(RELEASE_PATCH) {} +
	@echo "release: $(RELEASE_PATCH) applied to $(RELEASE_SRC)"

$(addprefix $(RELEASE_SRC)/,$(SLICE_FILES)): $(RELEASE_SRC)/design.json
	@test -f $@

# Paths counted from the project's root, as the sign-off configuration
# reads them
$(RELEASE_DIR)/design.json: $(RELEASE_SRC)/design.json scripts/release_design.py
	python3 scripts/release_design.py --design $(RELEASE_SRC)/design.json --out $@

release-source: $(RELEASE_DIR)/design.json

# ============================================================================
# Base layouts
# ============================================================================

# Each ECO starts from the layouts of the releases before it, as the flow
# rebuilds them from the frozen RTL and scripts. Their DEFs must equal
# those that were signed off, byte for byte: eco/release-1.0.sha256 holds
# the digests of the routed tile and of release 1.0's slice,
# eco/release-1.1.sha256 that of release 1.1's slice, which release 1.2
# starts from, and eco/release-1.2.sha256 those of both levels with
# spares, which release 1.3 starts from. The fault check alters one line
# of a copy of each slice DEF in turn and must see the comparison fail
# every time.
RELEASE_BASE_DIGESTS := eco/release-1.0.sha256 eco/release-1.1.sha256 eco/release-1.2.sha256
RELEASE_BASE_ROOT    ?= $(BUILD)

release-base:
	@cd $(RELEASE_BASE_ROOT) && status=0; for digests in $(RELEASE_BASE_DIGESTS); do \
	  sha256sum --check --strict $(CURDIR)/$$digests || status=1; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "release-base: the rebuilt base layouts equal those of releases 1.0, 1.1 and 1.2"; \
	else \
	  echo "release-base: the rebuilt base layouts differ from those signed off"; exit 1; \
	fi

release-base-fault:
	@for layout in slice/eco slice/release slice/spares tile/final tile/spares; do \
	  test -f $(BUILD)/$$layout.def || { echo "release-base-fault: no $$layout.def"; exit 1; }; \
	done
	@for altered in eco release spares; do \
	  rm -rf $(RELEASE_DIR)/base_fault; \
	  mkdir -p $(RELEASE_DIR)/base_fault/tile $(RELEASE_DIR)/base_fault/slice; \
	  for layout in final spares; do \
	    ln -s $(abspath $(BUILD)/tile/$$layout.def) $(RELEASE_DIR)/base_fault/tile/$$layout.def; \
	  done; \
	  for layout in eco release spares; do \
	    if [ $$layout = $$altered ]; then \
	      sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(BUILD)/slice/$$layout.def \
	        > $(RELEASE_DIR)/base_fault/slice/$$layout.def; \
	    else \
	      ln -s $(abspath $(BUILD))/slice/$$layout.def $(RELEASE_DIR)/base_fault/slice/$$layout.def; \
	    fi; \
	  done; \
	  if $(MAKE) --no-print-directory release-base RELEASE_BASE_ROOT=$(RELEASE_DIR)/base_fault; then \
	    echo "release-base-fault: the check passed on an altered $$altered.def"; exit 1; \
	  else \
	    echo "release-base-fault: the check failed on an altered $$altered.def, as it must"; \
	  fi; \
	done
	@rm -rf $(RELEASE_DIR)/base_fault

# ============================================================================
# Removed and resized base cells
# ============================================================================

# The frozen table's kept items count a removed cell and a new flop on the
# tree, but not a cell swapped to another threshold of the same footprint,
# and sign-off fails an except name that matches no change. The base cells
# that the ECO removed or resized are listed in eco/release-1.1.changes
# instead: eco-changes writes that list from the base and ECO DEFs, and
# eco-changes-check fails if the committed list differs from them. The
# fault check drops one name from a copy of the list and must see the
# comparison fail.
ECO_CHANGES     := eco/release-1.1.changes
ECO_CHANGES_RUN := python3 scripts/eco_changes.py --base $(BUILD)/slice/eco.def --eco $(BUILD)/slice/release.def

eco-changes:
	$(ECO_CHANGES_RUN) --out $(ECO_CHANGES)

eco-changes-check:
	$(ECO_CHANGES_RUN) --out $(ECO_CHANGES) --check

eco-changes-fault:
	@rm -rf $(RELEASE_DIR)/changes_fault
	@mkdir -p $(RELEASE_DIR)/changes_fault
	@awk 'done || !/^resized / { print; next } { done = 1 }' $(ECO_CHANGES) \
	  > $(RELEASE_DIR)/changes_fault/release-1.1.changes
	@if cmp -s $(ECO_CHANGES) $(RELEASE_DIR)/changes_fault/release-1.1.changes; then \
	  echo "eco-changes-fault: no name was dropped"; exit 1; fi
	@if $(ECO_CHANGES_RUN) --out $(RELEASE_DIR)/changes_fault/release-1.1.changes --check; then \
	  echo "eco-changes-fault: the check passed on a list without a resized cell"; exit 1; \
	else \
	  echo "eco-changes-fault: the check failed as it must"; \
	fi
	@rm -rf $(RELEASE_DIR)/changes_fault

# ============================================================================
# Model and bench of the copy
# ============================================================================

# The copy is made with its own build folder, and every run of the bench,
# the old ones and those of release 1.1, must pass on the patched RTL
release-bench: $(RELEASE_SRC)/design.json
	$(MAKE) -C $(RELEASE_SRC) BUILD=build model-test bench

.PHONY: release-source release-bench

# ============================================================================
# Netlist checks of the ECO layout
# ============================================================================

# The release's checks are the slice's own, given the ECO layout, the
# patched RTL and its synthesized netlist, in a folder of their own. The
# ECO layout is proved equal to that netlist, and the netlist to the RTL.
RELEASE_CHECK_VARS := CHECK_DIR=$(RELEASE_DIR)/verif \
                      CHECK_DEF_meq_tile=$(BUILD)/tile/final.def \
                      CHECK_DEF_meq_slice=$(BUILD)/slice/release.def \
                      CHECK_TILE_LEF=$(BUILD)/tile/views/meq_tile.lef \
                      CHECK_SYNTH_meq_slice=$(RELEASE_DIR)/synth/meq_slice/synth.v \
                      EQUIV_FILES_meq_slice="$(addprefix $(RELEASE_SRC)/,$(SLICE_FILES))"

release-equiv: $(RELEASE_SRC)/design.json
	$(MAKE) -k $(RELEASE_CHECK_VARS) equiv-meq_slice-synth equiv-meq_slice-layout-synth

release-checks: $(RELEASE_SRC)/design.json
	$(MAKE) -k $(RELEASE_CHECK_VARS) equiv-meq_slice-synth equiv-meq_slice-layout-synth scan-shift-slice \
	  reset-sim-slice flat-timing

.PHONY: release-equiv release-checks release-base release-base-fault eco-changes eco-changes-check \
        eco-changes-fault

# ============================================================================
# Release 1.2: checks of the layouts with spares
# ============================================================================

# Both levels' checks run on the layouts with spares and decap, in a folder
# of their own. The function is release 1.1's, so the slice is proved
# equal to the patched RTL's synthesized netlist, and that netlist to the
# patched RTL.
SPARES_CHECK_VARS := CHECK_DIR=$(BUILD)/spares/verif \
                     CHECK_DEF_meq_tile=$(BUILD)/tile/spares.def \
                     CHECK_DEF_meq_slice=$(BUILD)/slice/spares.def \
                     CHECK_TILE_LEF=$(BUILD)/tile/spares_views/meq_tile.lef \
                     CHECK_SYNTH_meq_slice=$(RELEASE_DIR)/synth/meq_slice/synth.v \
                     EQUIV_FILES_meq_slice="$(addprefix $(RELEASE_SRC)/,$(SLICE_FILES))"

spares-equiv: $(RELEASE_SRC)/design.json
	$(MAKE) -k $(SPARES_CHECK_VARS) equiv-meq_tile-synth equiv-meq_tile-layout \
	  equiv-meq_slice-synth equiv-meq_slice-layout-synth

spares-checks: $(RELEASE_SRC)/design.json
	$(MAKE) -k $(SPARES_CHECK_VARS) equiv-meq_tile-synth equiv-meq_tile-layout \
	  equiv-meq_slice-synth equiv-meq_slice-layout-synth scan-shift-tile scan-shift-slice \
	  reset-sim-tile reset-sim-slice flat-timing flat-timing-boundary-fault

# ============================================================================
# Release 1.2: floorplan and spare rules
# ============================================================================

# Both levels with spares keep every floorplan rule, the tile's register
# slices at their scripted sites among them, and the spare plan
SPARES_TILE_DEF  := $(BUILD)/tile/spares.def
SPARES_SLICE_DEF := $(BUILD)/slice/spares.def

check-floorplan-spares:
	@status=0; \
	python3 scripts/check_floorplan.py --def $(SPARES_TILE_DEF) --settings flow/tile/settings.tcl \
	  --routed --spares || status=1; \
	python3 scripts/check_floorplan.py --level slice --def $(SPARES_SLICE_DEF) --routed --spares || status=1; \
	exit $$status

# Two faults in copies of the tile's DEF: one spare input taken off its tie
# net, and one whole group removed. Each must fail its own rule, which
# passes on the unaltered DEF.
SPARES_FAULT_DIR   := $(BUILD)/spares/floorplan_fault
SPARES_FAULT_CHECK := python3 scripts/check_floorplan.py --settings flow/tile/settings.tcl --routed --spares

# Copy, rule that must fail on it
define spares_fault
if $(SPARES_FAULT_CHECK) --def $(SPARES_FAULT_DIR)/$(1).def > $(SPARES_FAULT_DIR)/$(1).txt 2>&1; then \
  echo "check-floorplan-spares-fault: the check passed on $(1).def"; exit 1; fi; \
grep "^FAIL $(2):" $(SPARES_FAULT_DIR)/$(1).txt \
  || { echo "check-floorplan-spares-fault: '$(2)' does not fail on $(1).def"; exit 1; }; \
grep -q "^PASS $(2):" $(SPARES_FAULT_DIR)/clean.txt \
  || { echo "check-floorplan-spares-fault: '$(2)' does not pass on $(SPARES_TILE_DEF)"; exit 1; }; \
echo "check-floorplan-spares-fault: $(1).def fails '$(2)' as it must"
endef

check-floorplan-spares-fault: $(SPARES_TILE_DEF)
	@rm -rf $(SPARES_FAULT_DIR)
	@mkdir -p $(SPARES_FAULT_DIR)
	@$(SPARES_FAULT_CHECK) --def $(SPARES_TILE_DEF) > $(SPARES_FAULT_DIR)/clean.txt 2>&1 || true
	@grep -q '( spare_g0_3 A )' $(SPARES_TILE_DEF) || { echo "check-floorplan-spares-fault: no pin spare_g0_3 A"; exit 1; }
	@sed 's/( spare_g0_3 A ) *//' $(SPARES_TILE_DEF) > $(SPARES_FAULT_DIR)/open_input.def
	@grep -v '^ *- spare_g3_' $(SPARES_TILE_DEF) > $(SPARES_FAULT_DIR)/missing_group.def
	@$(call spares_fault,open_input,spare tied)
	@$(call spares_fault,missing_group,spare count)

# ============================================================================
# Release 1.2: the tile's views with and without decap
# ============================================================================

# The tile's timing views of release 1.2 differ from release 1.1's. A copy
# of the tile with spares but without its decap gets views of its own, so
# that the share of the tie nets and of the wires that the router moved is
# told from the share of the decap. Every table is compared at each corner.
SPARES_VIEWS_DIR := $(BUILD)/spares/views_without_decap

spares-views-decap: $(BUILD)/tile/views/meq_tile.lef $(TILE_SPARE_VIEWS)/meq_tile.lef
	@rm -rf $(SPARES_VIEWS_DIR)
	@mkdir -p $(SPARES_VIEWS_DIR)
	$(TILE_ENV) TILE_IN=$(BUILD)/tile/spares TILE_OUT=$(SPARES_VIEWS_DIR)/tile $(TILE_RUN) \
	  flow/tile/without_decap.tcl > $(SPARES_VIEWS_DIR)/tile.log 2>&1 \
	  || { tail -20 $(SPARES_VIEWS_DIR)/tile.log; exit 1; }
	@grep -a "^without decap:" $(SPARES_VIEWS_DIR)/tile.log
	for corner in $(TILE_CORNERS); do \
	  $(TILE_ENV) SDC_VIEWS=1 TILE_CORNER=$$(echo $$corner | tr a-z A-Z) TILE_IN=$(SPARES_VIEWS_DIR)/tile \
	    TILE_VIEWS=$(SPARES_VIEWS_DIR) $(TILE_RUN) flow/tile/views.tcl \
	    > $(SPARES_VIEWS_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(SPARES_VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	@status=0; for corner in $(TILE_CORNERS); do \
	  python3 scripts/compare_liberty.py --label "$$corner, tie nets and rerouting" \
	    $(BUILD)/tile/views/meq_tile_$$corner.lib $(SPARES_VIEWS_DIR)/meq_tile_$$corner.lib || status=1; \
	  python3 scripts/compare_liberty.py --label "$$corner, decap" \
	    $(SPARES_VIEWS_DIR)/meq_tile_$$corner.lib $(TILE_SPARE_VIEWS)/meq_tile_$$corner.lib || status=1; \
	  python3 scripts/compare_liberty.py --label "$$corner, release 1.1 to 1.2" \
	    $(BUILD)/tile/views/meq_tile_$$corner.lib $(TILE_SPARE_VIEWS)/meq_tile_$$corner.lib || status=1; \
	done | tee $(SPARES_VIEWS_DIR)/compare.txt; exit $$status

.PHONY: spares-equiv spares-checks check-floorplan-spares check-floorplan-spares-fault spares-views-decap

# ============================================================================
# Release 1.3: the paired counts in metal on release 1.2's slice
# ============================================================================

# The RTL and test changes of release 1.3 are a second patch, applied on
# top of release 1.1's in a copy of its own, so that the copy of release
# 1.1 still serves the checks of releases 1.1 and 1.2
PAIR_DIR   := $(BUILD)/pair
PAIR_SRC   := $(PAIR_DIR)/src
PAIR_PATCH := eco/release-1.3.patch

$(PAIR_SRC)/design.json: $(RELEASE_PATCH) $(PAIR_PATCH) $(shell git ls-files $(RELEASE_TREE) 2>/dev/null)
	rm -rf $(PAIR_SRC)
	mkdir -p $(PAIR_SRC)
	cp -rp $(RELEASE_TREE) $(PAIR_SRC)/
	patch -p1 -s -d $(PAIR_SRC) < $(RELEASE_PATCH)
	patch -p1 -s -d $(PAIR_SRC) < $(PAIR_PATCH)
	find $(PAIR_SRC) -type f -newer $(PAIR_PATCH) -exec touch -r $(PAIR_PATCH) {} +
	@echo "pair: $(RELEASE_PATCH) and $(PAIR_PATCH) applied to $(PAIR_SRC)"

$(addprefix $(PAIR_SRC)/,$(SLICE_FILES)): $(PAIR_SRC)/design.json
	@test -f $@

$(PAIR_DIR)/design.json: $(PAIR_SRC)/design.json scripts/release_design.py
	python3 scripts/release_design.py --design $(PAIR_SRC)/design.json --out $@

pair-source: $(PAIR_DIR)/design.json

pair-bench: $(PAIR_SRC)/design.json
	$(MAKE) -C $(PAIR_SRC) BUILD=build model-test bench

# The ECO layout is proved equal to the patched copy's synthesized
# netlist, and that netlist to the copy's RTL. The scan chains hold the
# spare flops that the ECO took.
PAIR_CHECK_VARS := CHECK_DIR=$(PAIR_DIR)/verif \
                   CHECK_DEF_meq_tile=$(BUILD)/tile/spares.def \
                   CHECK_DEF_meq_slice=$(BUILD)/slice/pair.def \
                   CHECK_TILE_LEF=$(TILE_SPARE_VIEWS)/meq_tile.lef \
                   CHECK_SYNTH_meq_slice=$(PAIR_DIR)/synth/meq_slice/synth.v \
                   EQUIV_FILES_meq_slice="$(addprefix $(PAIR_SRC)/,$(SLICE_FILES))"

pair-equiv: $(PAIR_SRC)/design.json
	$(MAKE) -k $(PAIR_CHECK_VARS) equiv-meq_slice-synth equiv-meq_slice-layout-synth

pair-checks: $(PAIR_SRC)/design.json
	$(MAKE) -k $(PAIR_CHECK_VARS) equiv-meq_slice-synth equiv-meq_slice-layout-synth scan-shift-slice \
	  reset-sim-slice flat-timing

# Every spare that the ECO took, with the net on each of its pins, is
# listed in eco/release-1.3.spares. The check writes the list from the
# layout and fails if the committed one differs. The fault check drops
# one line from a copy and must see the comparison fail.
PAIR_SPARES     := eco/release-1.3.spares
PAIR_SPARES_RUN := python3 scripts/taken_spares.py --def $(BUILD)/slice/pair.def --base $(BUILD)/slice/spares.def

pair-spares:
	$(PAIR_SPARES_RUN) --out $(PAIR_SPARES)

pair-spares-check:
	$(PAIR_SPARES_RUN) --out $(PAIR_SPARES) --check

pair-spares-fault:
	@rm -rf $(PAIR_DIR)/spares_fault
	@mkdir -p $(PAIR_DIR)/spares_fault
	@awk 'done || !/^spare_/ { print; next } { done = 1 }' $(PAIR_SPARES) \
	  > $(PAIR_DIR)/spares_fault/release-1.3.spares
	@if cmp -s $(PAIR_SPARES) $(PAIR_DIR)/spares_fault/release-1.3.spares; then \
	  echo "pair-spares-fault: no line was dropped"; exit 1; fi
	@if $(PAIR_SPARES_RUN) --out $(PAIR_DIR)/spares_fault/release-1.3.spares --check; then \
	  echo "pair-spares-fault: the check passed on a list without a taken spare"; exit 1; \
	else \
	  echo "pair-spares-fault: the check failed as it must"; \
	fi
	@rm -rf $(PAIR_DIR)/spares_fault

.PHONY: pair-source pair-bench pair-equiv pair-checks pair-spares pair-spares-check pair-spares-fault
