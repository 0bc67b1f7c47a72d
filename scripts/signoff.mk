# ----------------------------------------------------------------------------
# scripts/signoff.mk
# Rebuild to GDS and full sign-off of both levels
# ----------------------------------------------------------------------------

# Runs outside CI. The variables that fix the layouts come from
# scripts/checks.mk.

# ============================================================================
# Entry
# ============================================================================

# Each level is made in a make of its own on the one below, and the build
# stops at the first level that fails. Sign-off and the project's checks
# run in any case and fail on whatever is missing, and the entry fails if
# anything did. The two whole sign-off runs go one at a time, the tile's
# first, because the slice's run looks for the tile's.
signoff:
	@status=0; \
	if $(MAKE) synth && $(MAKE) views-tile; then \
	  $(MAKE) -k figure-tile || status=1; \
	  $(MAKE) -k gds-slice figure-slice || status=1; \
	else \
	  echo "signoff: layouts not made, because an earlier level failed"; status=1; \
	fi; \
	signoff run signoff/meq_tile.toml || status=1; \
	signoff run signoff/meq_slice.toml || status=1; \
	$(MAKE) -k $(CI_AS_BUILT) $(CI_CHECK_VARS) ci-floorplan check-floorplan-tile \
	  ci-routed-meq_tile ci-routed-meq_slice netlist-checks flat-timing || status=1; \
	exit $$status

# The signoff folder has the same name, so the target must be phony
.PHONY: signoff
