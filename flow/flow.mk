# ----------------------------------------------------------------------------
# flow/flow.mk
# Layout stages of the tile and the slice
# ----------------------------------------------------------------------------

# ============================================================================
# Tile: inputs
# ============================================================================

TILE_BUILD    := $(BUILD)/tile
TILE_NETLIST  ?= $(BUILD)/synth/meq_tile/synth.v
TILE_SDC      ?= constraints/meq_tile.sdc
TILE_SETTINGS := flow/tile/settings.tcl
TILE_KIT      := flow/tile/kit.tcl $(TILE_SETTINGS)\#Kit
TILE_CORNERS  := ss tt ff

TILE_ENV      := TILE_THREADS=$(LAYOUT_THREADS) TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(TILE_SDC)
TILE_RUN      := $(LAYOUT_TOOL) -exit

# Each stage names the content that it reads
TILE_INPUTS_1_1_outline   := $(TILE_NETLIST) $(TILE_SDC) $(TILE_KIT) flow/tile/floorplan.tcl \
                             flow/tile/scan.tcl flow/tile/pins.tcl \
                             $(TILE_SETTINGS)\#Floorplan $(TILE_SETTINGS)\#Pins
TILE_INPUTS_1_2_floorplan := $(TILE_BUILD)/1_1_outline.def $(TILE_SDC) $(TILE_KIT) \
                             flow/tile/grid.tcl flow/tile/register_slices.py \
                             flow/common/def_reader.py flow/common/tcl_settings.py \
                             $(TILE_SETTINGS)\#Slices $(TILE_SETTINGS)\#Grid
TILE_INPUTS_2_1_global    := $(TILE_BUILD)/1_2_floorplan.def $(TILE_SDC) $(TILE_KIT) \
                             flow/tile/global_place.tcl flow/tile/scan.tcl $(TILE_SETTINGS)\#Placement
TILE_INPUTS_2_2_place     := $(TILE_BUILD)/2_1_global.def $(TILE_SDC) $(TILE_KIT) \
                             flow/tile/detail_place.tcl flow/tile/report.tcl $(TILE_SETTINGS)\#Placement
TILE_INPUTS_3_views       := $(TILE_BUILD)/2_2_place.def $(TILE_SDC) $(TILE_KIT) flow/tile/views.tcl

# ============================================================================
# Tile: content stamps
# ============================================================================

# A stamp is rewritten only when the checksums of its stage's inputs change,
# so that a stage is redone on new content and never on a new date alone.
# The settings count by section, so a change restarts from its own stage.
$(TILE_BUILD)/stamps/%.sha: tile-always
	@python3 flow/common/content_stamp.py $@ $(TILE_INPUTS_$*) --value "$(TILE_ENV)"

$(TILE_BUILD)/stamps/1_1_outline.sha:   $(TILE_NETLIST)
$(TILE_BUILD)/stamps/1_2_floorplan.sha: $(TILE_BUILD)/1_1_outline.odb
$(TILE_BUILD)/stamps/2_1_global.sha:    $(TILE_BUILD)/1_2_floorplan.odb
$(TILE_BUILD)/stamps/2_2_place.sha:     $(TILE_BUILD)/2_1_global.odb
$(TILE_BUILD)/stamps/3_views.sha:       $(TILE_BUILD)/2_2_place.odb

# ============================================================================
# Tile: stages
# ============================================================================

$(TILE_BUILD)/1_1_outline.odb: $(TILE_BUILD)/stamps/1_1_outline.sha
	@mkdir -p $(TILE_BUILD)/logs
	$(TILE_ENV) TILE_OUT=$(TILE_BUILD)/1_1_outline $(TILE_RUN) flow/tile/floorplan.tcl \
	  > $(TILE_BUILD)/logs/1_1_outline.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/1_1_outline.log; exit 1; }
	@grep -aE "^(outline|scan swap|pins):" $(TILE_BUILD)/logs/1_1_outline.log

$(TILE_BUILD)/1_2_floorplan.odb: $(TILE_BUILD)/stamps/1_2_floorplan.sha
	python3 flow/tile/register_slices.py $(TILE_BUILD)/1_1_outline.def $(TILE_SETTINGS) \
	  $(TILE_BUILD)/1_2_register_sites.tcl
	$(TILE_ENV) TILE_IN=$(TILE_BUILD)/1_1_outline TILE_SITES=$(TILE_BUILD)/1_2_register_sites.tcl \
	  TILE_OUT=$(TILE_BUILD)/1_2_floorplan $(TILE_RUN) flow/tile/grid.tcl \
	  > $(TILE_BUILD)/logs/1_2_floorplan.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/1_2_floorplan.log; exit 1; }

$(TILE_BUILD)/2_1_global.odb: $(TILE_BUILD)/stamps/2_1_global.sha
	$(TILE_ENV) TILE_IN=$(TILE_BUILD)/1_2_floorplan TILE_OUT=$(TILE_BUILD)/2_1_global \
	  $(TILE_RUN) flow/tile/global_place.tcl \
	  > $(TILE_BUILD)/logs/2_1_global.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/2_1_global.log; exit 1; }
	@grep -aE "^scan" $(TILE_BUILD)/logs/2_1_global.log

$(TILE_BUILD)/2_2_place.odb: $(TILE_BUILD)/stamps/2_2_place.sha
	$(TILE_ENV) TILE_IN=$(TILE_BUILD)/2_1_global TILE_OUT=$(TILE_BUILD)/2_2_place \
	  $(TILE_RUN) flow/tile/detail_place.tcl \
	  > $(TILE_BUILD)/logs/2_2_place.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/2_2_place.log; exit 1; }
	@cat $(TILE_BUILD)/reports/2_2_place.figures

# Each corner is written in a session of its own, so that no view takes
# another corner's delays
$(TILE_BUILD)/views/meq_tile.lef: $(TILE_BUILD)/stamps/3_views.sha
	@rm -f $(addprefix $(TILE_BUILD)/views/meq_tile_,$(addsuffix .lib,$(TILE_CORNERS)))
	for corner in $(TILE_CORNERS); do \
	  $(TILE_ENV) SDC_VIEWS=1 TILE_CORNER=$$(echo $$corner | tr a-z A-Z) TILE_IN=$(TILE_BUILD)/2_2_place \
	    TILE_VIEWS=$(TILE_BUILD)/views $(TILE_RUN) flow/tile/views.tcl \
	    > $(TILE_BUILD)/logs/3_views_$$corner.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/3_views_$$corner.log; exit 1; }; \
	done

$(TILE_BUILD)/%.def: $(TILE_BUILD)/%.odb
	@test -f $@

# ============================================================================
# Tile: floorplan check
# ============================================================================

check-floorplan-tile: $(TILE_BUILD)/2_2_place.def
	python3 scripts/check_floorplan.py --def $< --settings $(TILE_SETTINGS)

# ============================================================================
# Tile: targets
# ============================================================================

floorplan-tile: $(TILE_BUILD)/1_2_floorplan.odb
place-tile: $(TILE_BUILD)/2_2_place.odb
views-tile: $(TILE_BUILD)/views/meq_tile.lef

.PHONY: tile-always floorplan-tile place-tile views-tile check-floorplan-tile
