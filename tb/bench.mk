# ----------------------------------------------------------------------------
# tb/bench.mk
# Testbench build and runs in Verilator
# ----------------------------------------------------------------------------

BENCH_DIR     := $(BUILD)/bench
BENCH_JOBS    := 3
BENCH_PERIOD  := 0.727

# ----------------------------------------------------------------------------
# Sources and runs from the design descriptions
# ----------------------------------------------------------------------------

BENCH_JSON     = python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))'

# The tile's sub-units are listed only in the tile's own description
BENCH_RTL     := $(shell $(call BENCH_JSON,dict.fromkeys(json.load(open("designs/meq_tile.json"))["files"] + d["files"])))

BENCH_FILES   := $(shell $(call BENCH_JSON,d["bench"]["files"]))
BENCH_TOP     := $(shell $(call BENCH_JSON,[d["bench"]["top"]]))
BENCH_RUNS    := $(shell $(call BENCH_JSON,[p.partition("=")[2] for p in d["bench"]["plusargs"]]))
BENCH_MODELS  := models/ICGx1_ASAP7_75t_R.v models/fakeregfile_64x64.v models/fakeram_256x64.v
BENCH_SOURCES  = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

RUN          ?= $(BENCH_RUNS)
BENCH_ARGS   ?=

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

BENCH_EXE     := $(BENCH_DIR)/obj_dir/$(BENCH_TOP)

$(BENCH_EXE): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal \
	  --timescale 1ns/100fs --top-module $(BENCH_TOP) \
	  -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj_dir -o $(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when the bench's own last line is BENCH PASS. Verilator's
# closing report lines start with "- " and are skipped.
bench: $(BENCH_EXE)
	@failed=0; \
	for run in $(RUN); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_EXE) +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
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

# ----------------------------------------------------------------------------
# Tile on its own, from the tile's description
# ----------------------------------------------------------------------------

TILE_JSON      = python3 -c 'import json; d = json.load(open("designs/meq_tile.json")); print(" ".join($(1)))'

TILE_RTL      := $(shell $(call TILE_JSON,d["files"]))
TILE_TB       := $(shell $(call TILE_JSON,d["bench"]["files"]))
TILE_TOP      := $(shell $(call TILE_JSON,[d["bench"]["top"]]))
TILE_RUNS     := $(shell $(call TILE_JSON,[p.partition("=")[2] for p in d["bench"]["plusargs"]]))
TILE_EXE      := $(BENCH_DIR)/tile_obj/$(TILE_TOP)

$(TILE_EXE): $(TILE_RTL) models/ICGx1_ASAP7_75t_R.v $(TILE_TB)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal \
	  --timescale 1ns/100fs --top-module $(TILE_TOP) \
	  -j $(BENCH_JOBS) --Mdir $(BENCH_DIR)/tile_obj -o $(TILE_TOP) \
	  $(TILE_RTL) models/ICGx1_ASAP7_75t_R.v $(TILE_TB) > $(BENCH_DIR)/tile_build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/tile_build.log; exit 1; }

bench-tile: $(TILE_EXE)
	@test -n "$(TILE_RUNS)" || { echo "bench-tile: no runs in designs/meq_tile.json"; exit 1; }
	@failed=0; \
	for run in $(TILE_RUNS); do \
	  log=$(BENCH_DIR)/tile_$$run.log; \
	  $(TILE_EXE) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-12s PASS\n' $$run; \
	  else \
	    printf '%-12s FAIL\n' $$run; \
	    grep -E '^(MISMATCH|CHECK|Run)' $$log | head -n 8; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

bench-clean:
	rm -rf $(BENCH_DIR)/obj_dir $(BENCH_DIR)/tile_obj

.PHONY: bench bench-tile bench-clean
