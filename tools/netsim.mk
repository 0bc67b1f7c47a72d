# ----------------------------------------------------------------------------
# tools/netsim.mk
# Scan shift and reset runs of the layout netlists in poppy
# ----------------------------------------------------------------------------

# Inputs come from scripts/netlist_checks.mk, which includes this file

NETSIM_THREADS := $(CHECK_THREADS)
NETSIM_CELLS   := $(CHECK_DIR)/cells/asap7_cells.v
NETSIM_SRAMS   := models/fakeregfile_64x64.v models/fakeram_256x64.v

# Kit models without timing, from X
NETSIM_OPTIONS := -nospecify --timescale 1ns/100fs \
                  --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)

$(NETSIM_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# ============================================================================
# Levels
# ============================================================================

NETSIM_FILES_meq_tile   = $(NETSIM_CELLS) $(CHECK_NETLIST_meq_tile)
NETSIM_FILES_meq_slice  = $(NETSIM_CELLS) $(NETSIM_SRAMS) $(CHECK_SIM_TILE) $(CHECK_NETLIST_meq_slice)
NETSIM_LEVEL_meq_tile  := -G TILE=1
NETSIM_LEVEL_meq_slice :=

# Scan flops that the chains must hold, the tile copies included at the
# top. A free spare flop sits in no chain and has its clock pin on its
# group's tie net, which the netlist writes on the cell's first line, so
# it is left out; a spare flop that an ECO took is counted.
NETSIM_FREE_SPARE       := 'CLK(spare_[a-z0-9]*_low)'
NETSIM_FLOPS_meq_tile   = $$(grep -E '^ *SDFH' $(CHECK_NETLIST_meq_tile) | grep -cv $(NETSIM_FREE_SPARE))
NETSIM_FLOPS_meq_slice  = $$(( $$(grep -E '^ *SDFH' $(CHECK_NETLIST_meq_slice) | grep -cv $(NETSIM_FREE_SPARE)) \
                          + 8 * $$(grep -E '^ *SDFH' $(CHECK_SIM_TILE) | grep -cv $(NETSIM_FREE_SPARE)) ))

# ============================================================================
# Runs
# ============================================================================

# Top, check, bench, plusargs, pass line
define netsim_run
@$(if $(filter meq_slice,$(1)),$(if $(CHECK_TILE_FROM_RTL),echo "$@: tiles simulated from their RTL as no tile layout exists";))
@mkdir -p $(CHECK_DIR)/$(1)/$(2)
@printf '%s\n' $(NETSIM_FILES_$(1)) $(3) > $(CHECK_DIR)/$(1)/$(2)/files.f
@log=$(CHECK_DIR)/$(1)/$(2)/run.log; \
start=$$(date +%s.%N); \
$(SIM_TOOL) sim -f $(CHECK_DIR)/$(1)/$(2)/files.f --top $(basename $(notdir $(3))) \
  $(NETSIM_LEVEL_$(1)) $(NETSIM_OPTIONS) --cache $(CHECK_DIR)/$(1)/$(2)/cache $(4) \
  > $$log 2>&1; \
status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
last=$$(tail -n 1 $$log); \
if [ $$status -eq 0 ] && [ "$$last" = "$(5)" ]; then result=PASS; else result=FAIL; fi; \
printf '%-24s %s exit %d %8s s\n' $@ $$result $$status $$seconds; \
grep -E '^(FIGURE|CHAIN)' $$log; \
grep -E '^ERROR' $$log | head -n 8; \
[ $$result = PASS ]
endef

scan-shift-tile: $(NETSIM_FILES_meq_tile) tb/scan_shift_tb.sv
	$(call netsim_run,meq_tile,scan-shift,tb/scan_shift_tb.sv,+scan_flops=$(NETSIM_FLOPS_meq_tile),SCAN PASS)

scan-shift-slice: $(NETSIM_FILES_meq_slice) tb/scan_shift_tb.sv
	$(call netsim_run,meq_slice,scan-shift,tb/scan_shift_tb.sv,+scan_flops=$(NETSIM_FLOPS_meq_slice),SCAN PASS)

reset-sim-tile: $(NETSIM_FILES_meq_tile) tb/reset_x_tb.sv
	$(call netsim_run,meq_tile,reset-sim,tb/reset_x_tb.sv,,RESET PASS)

reset-sim-slice: $(NETSIM_FILES_meq_slice) tb/reset_x_tb.sv
	$(call netsim_run,meq_slice,reset-sim,tb/reset_x_tb.sv,,RESET PASS)

.PHONY: scan-shift-tile scan-shift-slice reset-sim-tile reset-sim-slice
