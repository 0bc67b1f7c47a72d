# ----------------------------------------------------------------------------
# scripts/floorplan_slice.mk
# Floorplan check of the slice and its seeded pin fault
# ----------------------------------------------------------------------------

FLOORPLAN_SLICE_PLACED := $(SLICE_BUILD)/place.def
FLOORPLAN_SLICE_ROUTED := $(SLICE_BUILD)/eco.def

# One coef_out bit is moved off the height of its coef_in bit
FLOORPLAN_FAULT_DIR    := $(BUILD)/floorplan_fault
FLOORPLAN_FAULT_PIN    := coef_out_data[100]
FLOORPLAN_FAULT_MOVE   := --dy 0.5
FLOORPLAN_FAULT_RULE   := chain pin heights

# ============================================================================
# Slice floorplan check
# ============================================================================

# The placed and the routed slice must both keep every rule
check-floorplan-slice: $(FLOORPLAN_SLICE_PLACED) $(FLOORPLAN_SLICE_ROUTED)
	python3 scripts/check_floorplan.py --level slice --def $(FLOORPLAN_SLICE_PLACED)
	python3 scripts/check_floorplan.py --level slice --def $(FLOORPLAN_SLICE_ROUTED) --routed

# ============================================================================
# Seeded pin fault
# ============================================================================

# The rule must pass on the placed slice and fail on its copy with the
# moved pin. Other rules may fail on both, so the check's exit status alone
# does not show that the moved pin was seen.
check-floorplan-slice-fault: $(FLOORPLAN_SLICE_PLACED)
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	python3 scripts/move_pin.py --def $(FLOORPLAN_SLICE_PLACED) --out $(FLOORPLAN_FAULT_DIR)/moved.def \
	  --pin '$(FLOORPLAN_FAULT_PIN)' $(FLOORPLAN_FAULT_MOVE)
	python3 scripts/check_floorplan.py --level slice --def $(FLOORPLAN_SLICE_PLACED) \
	  > $(FLOORPLAN_FAULT_DIR)/placed.txt 2>&1 || true
	@if python3 scripts/check_floorplan.py --level slice --def $(FLOORPLAN_FAULT_DIR)/moved.def \
	  > $(FLOORPLAN_FAULT_DIR)/moved.txt 2>&1; then \
	  echo "fault: the check passed on $(FLOORPLAN_FAULT_DIR)/moved.def"; exit 1; fi
	@grep "^PASS $(FLOORPLAN_FAULT_RULE):" $(FLOORPLAN_FAULT_DIR)/placed.txt \
	  || { echo "fault: '$(FLOORPLAN_FAULT_RULE)' does not pass on $(FLOORPLAN_SLICE_PLACED)"; exit 1; }
	@grep "^FAIL $(FLOORPLAN_FAULT_RULE):" $(FLOORPLAN_FAULT_DIR)/moved.txt \
	  || { echo "fault: '$(FLOORPLAN_FAULT_RULE)' does not fail on the moved pin"; exit 1; }

.PHONY: check-floorplan-slice check-floorplan-slice-fault
