# ----------------------------------------------------------------------------
# scripts/checks.mk
# Continuous integration checks of the tile and the slice
# ----------------------------------------------------------------------------

CI_DIR := $(BUILD)/signoff-cfg/ci

# Placed layouts that the early checks read
CI_PLACED_meq_tile  := $(BUILD)/tile/2_2_place.def
CI_PLACED_meq_slice := $(BUILD)/slice/place.def

FLOORPLAN_CHECK := scripts/check_floorplan.py

# ============================================================================
# Entry
# ============================================================================

# Synthesis comes first in a make of its own, so that the layout stages
# see its netlists. Every later step runs even after a failure, and the
# entry fails if any did.
ci:
	$(MAKE) tools-check
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) synth
	$(MAKE) -k ci-function-meq_tile ci-function-meq_slice \
	  ci-early-meq_tile ci-early-meq_slice ci-floorplan

# ============================================================================
# Sources and bench
# ============================================================================

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out $(CI_DIR)/$*-function

# ============================================================================
# Constraints and taps on the placed layouts
# ============================================================================

ci-early-meq_tile: $(CI_PLACED_meq_tile)
ci-early-meq_slice: $(CI_PLACED_meq_slice)

ci-early-%:
	signoff run signoff/$*.toml --early $(CI_PLACED_$*) --out $(CI_DIR)/$*-early

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# Both placed levels are read from their build folders
ci-floorplan: $(FLOORPLAN_CHECK) $(CI_PLACED_meq_tile) $(CI_PLACED_meq_slice)
	python3 $(FLOORPLAN_CHECK)

.PHONY: ci ci-floorplan
