#==============================================================================
# callao_ime_eco1.mk : release 1.1 as an ECO on the routed 1.0 top
#==============================================================================

ECO            := callao_ime_eco1
ECO_DIR        := $(BUILD)/$(ECO)
ECO_SRC        := $(ECO_DIR)/src

#------------------------------------------------------------------------------
# Patched sources
#------------------------------------------------------------------------------

# A copy of the 1.0 RTL and testbench with the patches of eco/ applied and
# the new modules added. rtl/ and tb/ stay as release 1.0 has them.
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_NEW_RTL    := $(sort $(wildcard eco/rtl/*.sv))
ECO_INPUTS     := $(sort $(wildcard rtl/*.sv)) tb/callao_tb.sv $(ECO_PATCHES) $(ECO_NEW_RTL)

$(ECO_SRC)/inputs.stamp: FORCE
	$(call content_stamp,$(ECO_INPUTS),eco sources)

$(ECO_SRC)/done: $(ECO_SRC)/inputs.stamp
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp rtl/*.sv $(ECO_SRC)/rtl/
	@cp tb/callao_tb.sv $(ECO_SRC)/tb/
	@for patch in $(ECO_PATCHES); do \
	   patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s -F0 < $$patch || { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	 done
	@cp $(ECO_NEW_RTL) $(ECO_SRC)/rtl/
	@touch $@
	@echo "patched sources in $(ECO_SRC)"

eco-src: $(ECO_SRC)/done

ECO_RTL         = $(ECO_SRC)/rtl/callao_ime.sv $(addprefix $(ECO_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/ime_*.sv) $(ECO_NEW_RTL)))) \
                  $(ECO_SRC)/rtl/reset_sync.sv $(ECO_SRC)/rtl/sram_256x64.sv $(ECO_SRC)/rtl/clock_gate.sv

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

# The whole patched top, which the ECO's equivalence and RTL checks compare
# with, and the counter alone, whose gates the ECO stage puts in.
$(ECO_DIR)/synth/inputs.stamp: $(ECO_SRC)/done FORCE
	$(call content_stamp,$(ECO_RTL) $(callao_ime_SDC) $(SYNTH_INPUTS) flow/settings/platform.tcl flow/settings/callao_ime.tcl,$(TOOL_VERSIONS))

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth/inputs.stamp $(TILE_VIEWS)/sad_tile_slow.lib $(TILE_VIEWS)/sad_tile.lef
	@echo "synthesis of the patched top"
	@rm -rf $(@D)/stages
	@$(call run_synth,callao_ime,$(@D),$(ECO_RTL)) > $(@D)/synth.log 2>&1 $(call keep_log,$(@D)/synth.log)
	@cat $(@D)/summary.txt

ECO_COUNT_RTL  := $(ECO_NEW_RTL)
ECO_COUNT_SDC  := constraints/ime_result_count.sdc

$(ECO_DIR)/count/inputs.stamp: FORCE
	$(call content_stamp,$(ECO_COUNT_RTL) $(ECO_COUNT_SDC) $(SYNTH_INPUTS) flow/settings/platform.tcl flow/settings/callao_ime.tcl flow/settings/ime_result_count.tcl,$(TOOL_VERSIONS))

$(ECO_DIR)/count/synth.v: $(ECO_DIR)/count/inputs.stamp $(TILE_VIEWS)/sad_tile_slow.lib $(TILE_VIEWS)/sad_tile.lef
	@echo "synthesis of the result counter"
	@rm -rf $(@D)/stages
	@$(call run_synth,ime_result_count,$(@D),$(ECO_COUNT_RTL)) > $(@D)/synth.log 2>&1 $(call keep_log,$(@D)/synth.log)
	@cat $(@D)/summary.txt

synth-$(ECO): $(ECO_DIR)/synth/synth.v $(ECO_DIR)/count/synth.v

.PHONY: eco-src synth-$(ECO)

#------------------------------------------------------------------------------
# ECO on the routed 1.0 top
#------------------------------------------------------------------------------

# The stage reads the 1.0 top's final layout, which stays as the 1.0 flow
# left it, and the counter's gates. The patched top's netlist gives only the
# register names.
ECO_START      := $(BUILD)/callao_ime/final
ECO_RELEASE    := $(ECO_START)/final.odb $(BUILD)/callao_ime/place/chains.txt
ECO_SCRIPTS     = flow/$(ECO)/eco.tcl $(callao_ime_SDC) $(callao_ime_FLOW)
ECO_STAGE       = $(subst flow/stages/eco.tcl,flow/$(ECO)/eco.tcl,$(call run_stage,eco,callao_ime,$(ECO_START)/,$(ECO_DIR)/eco))

$(ECO_DIR)/eco/inputs.stamp: $(BUILD)/callao_ime/finish/finish.odb $(ECO_DIR)/count/synth.v $(ECO_DIR)/synth/synth.v FORCE
	$(call content_stamp,$(ECO_RELEASE) $(ECO_DIR)/count/synth.v $(ECO_DIR)/synth/synth.v $(ECO_SCRIPTS),$(TOOL_VERSIONS))

$(ECO_DIR)/final/final.odb: $(ECO_DIR)/eco/inputs.stamp
	@echo "ECO of callao_ime"
	@$(ECO_STAGE) > $(ECO_DIR)/eco/eco.log 2>&1 \
	  || { mv -f $@ $@.failed 2>/dev/null; echo "failed, see $(ECO_DIR)/eco/eco.log"; tail -25 $(ECO_DIR)/eco/eco.log; exit 1; }
	@cat $(ECO_DIR)/eco/eco.rpt

eco-$(ECO): $(ECO_DIR)/final/final.odb

# The ECO's final DEF streamed as the 1.0 top's is.
$(ECO_DIR)/final/callao_ime.gds: $(ECO_DIR)/final/final.odb $(TILE_GDS) flow/callao_ime/merge_gds.py flow/merge_gds.py
	@echo "GDS of $(ECO)"
	@$(PYTHON) flow/callao_ime/merge_gds.py $(@D)/final.def $@ > $(@D)/merge_gds.log 2>&1 $(call keep_log,$(@D)/merge_gds.log)
	@tail -1 $(@D)/merge_gds.log

gds-$(ECO): $(ECO_DIR)/final/callao_ime.gds

.PHONY: eco-$(ECO) gds-$(ECO)
