#==============================================================================
# callao_ime.mk : top level sources, stages and tile views
#==============================================================================

LEVELS             += callao_ime

callao_ime_RTL     ?= rtl/callao_ime.sv $(sort $(wildcard rtl/ime_*.sv)) rtl/reset_sync.sv \
                      rtl/sram_256x64.sv rtl/clock_gate.sv
callao_ime_STAGES  := floorplan scan place spares cts route eco finish

# The floorplan check, the picture and equivalence take the placed top, as
# CI runs them.
callao_ime_CHECKED := place

#------------------------------------------------------------------------------
# Tile views
#------------------------------------------------------------------------------

# The tiles stand in the top as hardened macros, by the LEF and Liberty that
# the tile's flow writes.
TILE_VIEWS         ?= $(BUILD)/sad_tile/views
export TILE_VIEWS

$(BUILD)/callao_ime/synth/synth.v: $(TILE_VIEWS)/sad_tile_slow.lib $(TILE_VIEWS)/sad_tile.lef
$(BUILD)/callao_ime/floorplan/floorplan.odb: $(TILE_VIEWS)/sad_tile.lef

# Placement and the stages after it time the tiles by their models, so new
# models redo them even where the netlist and the outline stay the same.
$(foreach stage,place spares cts route eco finish,$(BUILD)/callao_ime/$(stage)/$(stage).odb): \
  $(TILE_VIEWS)/sad_tile_slow.lib $(TILE_VIEWS)/sad_tile_fast.lib

#------------------------------------------------------------------------------
# Stages of the level's own
#------------------------------------------------------------------------------

# The top stitches its own chains by clock and checks the spine at
# placement, hangs the SRAM clocks on its register tree, and streams the
# tile's layout with its own, so these stages run the level's own scripts.
callao_ime_OWN     := place cts route finish

$(eval callao_ime_kit_stage = $(value run_stage))
$(foreach stage,$(callao_ime_OWN),$(BUILD)/callao_ime/$(stage)/$(stage).odb): private run_stage = \
  $(subst flow/stages/,flow/callao_ime/,$(call callao_ime_kit_stage,$(1),$(2),$(3),$(4)))

#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

# Drawn from the DEF with KLayout, since the timer's viewer failed to write
# an image of the whole top (GUI-0078).
callao_ime_PICTURE  = $(PYTHON) flow/picture.py callao_ime $(@D)/$(callao_ime_CHECKED).def $@
$(BUILD)/callao_ime/$(callao_ime_CHECKED)/callao_ime.png: flow/picture.py

#------------------------------------------------------------------------------
# GDS
#------------------------------------------------------------------------------

# The final DEF streamed with the tile's layout and the kit's cells. The
# tile's GDS is taken as the tile's flow left it.
TILE_GDS           ?= $(BUILD)/sad_tile/final/sad_tile.gds
export TILE_GDS

$(BUILD)/callao_ime/final/callao_ime.gds: $(BUILD)/callao_ime/finish/finish.odb $(TILE_GDS) \
                                          flow/callao_ime/merge_gds.py flow/merge_gds.py
	@echo "GDS of callao_ime"
	@$(PYTHON) flow/callao_ime/merge_gds.py $(@D)/final.def $@ > $(@D)/merge_gds.log 2>&1 $(call keep_log,$(@D)/merge_gds.log)
	@tail -1 $(@D)/merge_gds.log

gds-callao_ime: $(BUILD)/callao_ime/final/callao_ime.gds
.PHONY: gds-callao_ime
