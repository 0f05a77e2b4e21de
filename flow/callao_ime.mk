#==============================================================================
# callao_ime.mk : top level sources, stages and tile views
#==============================================================================

LEVELS             += callao_ime

callao_ime_RTL     ?= rtl/callao_ime.sv $(sort $(wildcard rtl/ime_*.sv)) rtl/reset_sync.sv \
                      rtl/sram_256x64.sv rtl/clock_gate.sv
callao_ime_STAGES  := floorplan scan place

#------------------------------------------------------------------------------
# Tile views
#------------------------------------------------------------------------------

# The tiles stand in the top as hardened macros, by the LEF and Liberty that
# the tile's flow writes.
TILE_VIEWS         ?= $(BUILD)/sad_tile/views
export TILE_VIEWS

$(BUILD)/callao_ime/synth/synth.v: $(TILE_VIEWS)/sad_tile_slow.lib
$(BUILD)/callao_ime/floorplan/floorplan.odb: $(TILE_VIEWS)/sad_tile.lef

#------------------------------------------------------------------------------
# Placement stage
#------------------------------------------------------------------------------

# The top stitches its own chains by clock and checks the spine, so its
# placement runs the level's own stage script.
$(eval callao_ime_kit_stage = $(value run_stage))
$(BUILD)/callao_ime/place/place.odb: private run_stage = \
  $(subst flow/stages/,flow/callao_ime/,$(call callao_ime_kit_stage,$(1),$(2),$(3),$(4)))
