# ----------------------------------------------------------------------------
# Makefile
# Build, simulation, layout and sign-off targets
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := help

BUILD := build

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include scripts/floorplan_slice.mk
-include scripts/checks.mk
-include scripts/netlist_checks.mk
-include scripts/signoff.mk
-include scripts/handoff.mk
-include scripts/release.mk

help:
	@echo "make cases | bench | synth | place | signoff-early | ci | signoff | handoff"

.PHONY: help
