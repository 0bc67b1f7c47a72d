# ----------------------------------------------------------------------------
# tools/equiv.mk
# Equivalence of each level's netlists with its RTL
# ----------------------------------------------------------------------------

# Inputs come from scripts/netlist_checks.mk, which includes this file

EQUIV_DIR     := $(CHECK_DIR)/equiv
EQUIV_WALL_S  := 1800
EQUIV_THREADS := $(CHECK_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Slow corner, as in synthesis; SRAM macros last because the first sets the units
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    := $(foreach vt,LVT RVT SLVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib \
                 $(EQUIV_LIB_DIR)/fakeram_256x64.lib

# ============================================================================
# Levels
# ============================================================================

EQUIV_FILES_meq_tile    = $(TILE_FILES)
EQUIV_FILES_meq_slice   = $(SLICE_FILES)
EQUIV_LIST_meq_tile    := designs/meq_tile.json
EQUIV_LIST_meq_slice   := design.json
EQUIV_CLOCKS_meq_tile  := clk
EQUIV_CLOCKS_meq_slice := clk cfg_clk
EQUIV_BOXES_meq_tile   :=
EQUIV_BOXES_meq_slice  := meq_tile

# The top's chains enter each tile through a lock-up latch, while the RTL
# drives the tile's scan_in from the ports. The tile is a box compared at
# its pins, so those pins go back to the ports in the copy; scan_en is held
# at 0 and the tile's own check shows that scan_in then has no effect.
EQUIV_CONNECT_meq_tile  :=
EQUIV_CONNECT_meq_slice := 'u_tile0.scan_in={scan_in[1],scan_in[0]}' \
                           'u_tile1.scan_in={scan_in[3],scan_in[2]}' \
                           'u_tile2.scan_in={scan_in[5],scan_in[4]}' \
                           'u_tile3.scan_in={scan_in[7],scan_in[6]}' \
                           'u_tile4.scan_in={scan_in[9],scan_in[8]}' \
                           'u_tile5.scan_in={scan_in[11],scan_in[10]}' \
                           'u_tile6.scan_in={scan_in[13],scan_in[12]}' \
                           'u_tile7.scan_in={scan_in[15],scan_in[14]}'

# ============================================================================
# Reference and netlist copies
# ============================================================================

# The netlist copies are remade on every run, because their sources belong
# to other flows whose rules must not be started from here
define equiv_level
$(EQUIV_DIR)/$(1)/in/ref.v: $(EQUIV_FILES_$(1)) $(EQUIV_LIST_$(1)) tools/equiv.mk
	@mkdir -p $$(@D)
	$(SYNTH_TOOL) ref --top $(1) $$(addprefix --lib ,$(EQUIV_LIBS)) \
	  $$(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) --remove-port scan_out \
	  --findings $$(@D)/findings.txt -o $$@ $(EQUIV_FILES_$(1)) > $$(@D)/ref.log 2>&1 \
	  || { tail -20 $$(@D)/ref.log; rm -f $$@; exit 1; }

$(EQUIV_DIR)/$(1)/in/synth.v: check-always
	@test -f $(CHECK_SYNTH_$(1)) || { echo "equivalence: no synthesized netlist of $(1)"; exit 1; }
	@mkdir -p $$(@D)
	python3 scripts/equiv_netlist.py --top $(1) --ports scan_out --netlist $(CHECK_SYNTH_$(1)) --out $$@

$(EQUIV_DIR)/$(1)/in/layout.v: $(CHECK_NETLIST_$(1)) scripts/equiv_netlist.py
	@mkdir -p $$(@D)
	python3 scripts/equiv_netlist.py --top $(1) --ports scan_out --netlist $$< --out $$@ \
	  --connect $(EQUIV_CONNECT_$(1))
endef

$(eval $(call equiv_level,meq_tile))
$(eval $(call equiv_level,meq_slice))

# ============================================================================
# Runs
# ============================================================================

# eqcheck refuses a path through a link and inputs in its own folder, so
# it runs in the resolved folder with the inputs one level below. Only
# exit 0 passes; 2 (no answer) fails like 1.
# Top, netlist name and, for a comparison of two netlists, the reference
# netlist's name. Synthesis' stages guide only a comparison with the RTL.
define equiv_run
equiv-$(1)-$(2)$(if $(3),-$(3)): $(EQUIV_DIR)/$(1)/in/$(or $(3),ref).v $(EQUIV_DIR)/$(1)/in/ref.v \
    $(EQUIV_DIR)/$(1)/in/$(2).v tools/equiv_job.py
	@run_dir=$$$$(readlink -f $(EQUIV_DIR)/$(1)); \
	stages=$$$$(readlink -f $$(dir $(CHECK_SYNTH_$(1)))stages); \
	python3 tools/equiv_job.py --name $(2)$(if $(3),_$(3)) --top $(1) --reference in/$(or $(3),ref).v \
	  --boxes in/ref.v.boxes \
	  --netlist in/$(2).v --libs $(EQUIV_LIBS) --clocks $(EQUIV_CLOCKS_$(1)) --constants scan_en=0 \
	  $(if $(3),,$$$$(test -d "$$$$stages" && echo --hints $$$$stages)) \
	  --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS) --out $$$$run_dir/$(2)$(if $(3),_$(3)).yaml; \
	start=$$$$(date +%s.%N); \
	( cd $$$$run_dir && $(EQUIV_TOOL) --config $(2)$(if $(3),_$(3)).yaml > $(2)$(if $(3),_$(3)).out 2>&1 ); \
	status=$$$$?; \
	seconds=$$$$(awk "BEGIN { printf \"%.1f\", $$$$(date +%s.%N) - $$$$start }"); \
	verdict=$$$$(grep -o 'Verdict: [A-Z-]*' $$$$run_dir/$(2)$(if $(3),_$(3)).out | tail -n 1); \
	if [ $$$$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	printf '%-24s %s exit %d %8s s  %s\n' equiv-$(1)-$(2)$(if $(3),-$(3)) $$$$result $$$$status $$$$seconds "$$$$verdict" \
	  | tee $$$$run_dir/$(2)$(if $(3),_$(3)).result; \
	if [ $$$$status -ne 0 ]; then grep -E 'difference for|diagnosis' $$$$run_dir/$(2)$(if $(3),_$(3)).out | head -n 6 | cut -c1-240; fi; \
	exit $$$$status

.PHONY: equiv-$(1)-$(2)$(if $(3),-$(3))
endef

$(foreach top,meq_tile meq_slice,$(foreach netlist,synth layout,$(eval $(call equiv_run,$(top),$(netlist)))))

# The layout of a functional ECO keeps the anonymous names of its start's
# synthesis, which the patched RTL's synthesis reuses for other logic, so
# it is compared with that synthesized netlist, and the netlist with the RTL
$(eval $(call equiv_run,meq_slice,layout,synth))

# Both netlists of a level are checked even when the first fails
equiv-tile:
	@$(MAKE) --no-print-directory -k equiv-meq_tile-synth equiv-meq_tile-layout

equiv-slice:
	@$(MAKE) --no-print-directory -k equiv-meq_slice-synth equiv-meq_slice-layout

.PHONY: equiv-tile equiv-slice
