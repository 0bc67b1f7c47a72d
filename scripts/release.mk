# ----------------------------------------------------------------------------
# scripts/release.mk
# Release 1.1: patched RTL copy, its bench and the layout ECO's checks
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
# Base layout
# ============================================================================

# The ECO starts from release 1.0's layouts as the flow rebuilds them from
# the frozen RTL and scripts. Their DEFs must equal those that release 1.0
# was signed off on, byte for byte, so eco/release-1.0.sha256 holds the
# digests of that build. The fault check alters one line of a copy of the
# slice's DEF and must see the comparison fail.
RELEASE_BASE_DIGESTS := eco/release-1.0.sha256
RELEASE_BASE_ROOT    ?= $(BUILD)

release-base:
	@cd $(RELEASE_BASE_ROOT) && sha256sum --check --strict $(CURDIR)/$(RELEASE_BASE_DIGESTS) \
	  && echo "release-base: the rebuilt base layouts equal release 1.0's" \
	  || { echo "release-base: the rebuilt base layouts differ from release 1.0's"; exit 1; }

release-base-fault:
	@rm -rf $(RELEASE_DIR)/base_fault
	@mkdir -p $(RELEASE_DIR)/base_fault/tile $(RELEASE_DIR)/base_fault/slice
	@test -f $(BUILD)/slice/eco.def && test -f $(BUILD)/tile/final.def \
	  || { echo "release-base-fault: no base layout"; exit 1; }
	@ln -s $(abspath $(BUILD)/tile/final.def) $(RELEASE_DIR)/base_fault/tile/final.def
	@sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(BUILD)/slice/eco.def \
	  > $(RELEASE_DIR)/base_fault/slice/eco.def
	@if $(MAKE) --no-print-directory release-base RELEASE_BASE_ROOT=$(RELEASE_DIR)/base_fault; then \
	  echo "release-base-fault: the check passed on an altered base"; exit 1; \
	else \
	  echo "release-base-fault: the check failed as it must"; \
	fi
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
