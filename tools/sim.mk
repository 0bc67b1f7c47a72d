# ----------------------------------------------------------------------------
# tools/sim.mk
# Four-state testbench runs in poppy
# ----------------------------------------------------------------------------

SIM_DIR      := $(BUILD)/bench/sim
SIM_THREADS  := 3

# Sources, top, runs and clock period come from tb/bench.mk, which the
# Makefile includes after this file, so they are only expanded in recipes.
sim:
	@test -n "$(BENCH_TOP)" && test -n "$(BENCH_SOURCES)" \
	  || { echo "sim: tb/bench.mk not included"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(RUN); do \
	  log=$(SIM_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_TOOL) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) \
	    --timescale 1ns/100fs --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    --cache $(SIM_DIR)/cache \
	    +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-12s PASS %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-12s FAIL %6.2f s\n' $$run $$seconds; \
	    grep -E '^(MISMATCH|CHECK|Case|Run)' $$log | head -n 8; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed

# Tile testbench, sources from tb/bench.mk
sim-tile:
	@test -n "$(TILE_RTL)" || { echo "sim-tile: tb/bench.mk not included"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(TILE_RTL) models/ICGx1_ASAP7_75t_R.v $(TILE_TB) > $(SIM_DIR)/tile_files.f
	@log=$(SIM_DIR)/tile.log; \
	$(SIM_TOOL) sim -f $(SIM_DIR)/tile_files.f --top meq_tile_tb \
	  --timescale 1ns/100fs --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --cache $(SIM_DIR)/tile_cache +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  echo "tile         PASS"; \
	else \
	  echo "tile         FAIL"; \
	  grep -E '^(MISMATCH|CHECK|Run)' $$log | head -n 8; \
	  exit 1; \
	fi

.PHONY: sim sim-tile
