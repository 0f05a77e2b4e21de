#==============================================================================
# spares.mk : spare-cell check of both levels
#==============================================================================
# Included by the top Makefile after checks.mk, which gives expect_failure
# and plant_by.

BUILD           ?= build
CHECKS          ?= build/checks
FLOW_HOME       ?= /opt/orfs/flow
PYTHON          ?= python3
SPARES_LEVELS   := sad_tile callao_ime

# Cell sizes and pin directions, and at the top the SRAM and tile abstracts
SPARES_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
SPARES_TILE_LEF ?= $(BUILD)/sad_tile/views/sad_tile.lef
SPARES_LEFS_sad_tile   = $(foreach vt,L R SL,$(SPARES_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_LEFS_callao_ime = $(SPARES_LEFS_sad_tile) $(SPARES_LEF_DIR)/fakeram_256x64.lef $(SPARES_TILE_LEF)

# SPARES_DEF, SPARES_NETLIST and SPARES_USED override the final DEF, the
# final netlist and the list of used spares of the level that one target
# checks.
spares_def      = $(or $(SPARES_DEF),$(BUILD)/$(1)/final/final.def)
spares_netlist  = $(or $(SPARES_NETLIST),$(BUILD)/$(1)/final/final.v)
spares_used     = $(or $(SPARES_USED),flow/$(1)/spares_used.txt)

# $(call spares_run,LEVEL,DEF,NETLIST,USED,OUT_DIR)
spares_run = $(PYTHON) scripts/check_spares.py --level $(1) --def $(2) --netlist $(3) \
             $(addprefix --lef ,$(SPARES_LEFS_$(1))) --settings flow/settings/$(1).tcl --used $(4) \
             --report $(5)/report.txt --flops $(5)/flops.txt

# $(call spares_copy_run,LEVEL,COPY_DIR,USED,OUT_DIR) checks the planted copy.
spares_copy_run = $(call spares_run,$(1),$(2)/final.def,$(2)/final.v,$(3),$(4))

# Planting commands, which plant_by ends with the DEF and its copy
spares_remove = $(PYTHON) scripts/plant_spares.py remove --netlist $(call spares_netlist,$(1)) $(2)/final.v
spares_use    = $(PYTHON) scripts/plant_spares.py use $(addprefix --lef ,$(SPARES_LEFS_$(1))) \
                --used $(2)/spares_used.txt --netlist $(call spares_netlist,$(1)) $(2)/final.v

#------------------------------------------------------------------------------
# Check and planted faults of a level
#------------------------------------------------------------------------------

define spares_rules
SPARES_FAULT_$(1) := $(CHECKS)/spares_fault/$(1)
SPARES_USE_$(1)   := $(CHECKS)/spares_used/$(1)

# The hand-off's list of spares, written by a passing check of the final
# layout
$(BUILD)/$(1)/spares/$(1)_spares.txt: $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.v flow/$(1)/spares_used.txt
	@mkdir -p $$(@D)
	@$$(call spares_run,$(1),$(BUILD)/$(1)/final/final.def,$(BUILD)/$(1)/final/final.v,flow/$(1)/spares_used.txt,$$(@D)) \
	  --list $$@.new > $$(@D)/check.log 2>&1 || { tail -5 $$(@D)/check.log; rm -f $$@.new; exit 1; }
	@mv -f $$@.new $$@

check-spares-$(1):
	@mkdir -p $(CHECKS)/spares_$(1)
	@$$(call spares_run,$(1),$$(call spares_def,$(1)),$$(call spares_netlist,$(1)),$$(call spares_used,$(1)), \
	  $(CHECKS)/spares_$(1))

# Every cluster of the region with the most clusters leaves copies of the
# DEF and netlist, with its nets, so the cells around it lose their reach.
check-spares-$(1)-fault:
	@rm -rf $$(SPARES_FAULT_$(1))
	$$(call plant_by,$$(call spares_def,$(1)),$$(SPARES_FAULT_$(1))/final.def,$$(call spares_remove,$(1),$$(SPARES_FAULT_$(1))))
	$$(call expect_failure,$$(call spares_copy_run,$(1),$$(SPARES_FAULT_$(1)),$$(call spares_used,$(1)),$$(SPARES_FAULT_$(1))) \
	  ,$$(SPARES_FAULT_$(1))/run.log,SPARES FAIL $(1): reach)

# One spare gate of a copy takes a signal net on its inputs and drives an
# input of a nearby cell. The check must pass with a list that names it and
# fail on both of its rules with the level's own list.
check-spares-$(1)-used:
	@rm -rf $$(SPARES_USE_$(1))
	$$(call plant_by,$$(call spares_def,$(1)),$$(SPARES_USE_$(1))/final.def, \
	  $$(call spares_use,$(1),$$(SPARES_USE_$(1))))
	@$$(call spares_copy_run,$(1),$$(SPARES_USE_$(1)),$$(SPARES_USE_$(1))/spares_used.txt, \
	  $$(SPARES_USE_$(1))/with_list) \
	  > $$(SPARES_USE_$(1))/with_list.log 2>&1 \
	  || { grep '^SPARES FAIL' $$(SPARES_USE_$(1))/with_list.log | tail -5; \
	       echo "SPARES USED FAIL $$@: the check failed with the used list, see $$(SPARES_USE_$(1))/with_list.log"; exit 1; }
	@grep '^SPARES PASS' $$(SPARES_USE_$(1))/with_list.log
	$$(call expect_failure,$$(call spares_copy_run,$(1),$$(SPARES_USE_$(1)),$$(call spares_used,$(1)),$$(SPARES_USE_$(1))/without_list) \
	  ,$$(SPARES_USE_$(1))/without_list.log,SPARES FAIL $(1): untied input)
	@spare=$$$$(grep -v '^#' $$(SPARES_USE_$(1))/spares_used.txt); log=$$(SPARES_USE_$(1))/without_list.log; \
	 if ! grep -q "^SPARES FAIL $(1): untied input $$$$spare/" $$$$log || \
	    ! grep -q "^SPARES FAIL $(1): connected output $$$$spare/" $$$$log; then \
	   echo "SPARES USED FAIL $$@: no untied input and connected output of $$$$spare in $$$$log"; exit 1; fi; \
	 grep -E "^SPARES FAIL $(1): (untied input|connected output) $$$$spare/" $$$$log; \
	 echo "SPARES USED PASS $$@: passed with $$$$spare listed and failed without it"

.PHONY: check-spares-$(1) check-spares-$(1)-fault check-spares-$(1)-used
endef

$(foreach level,$(SPARES_LEVELS),$(eval $(call spares_rules,$(level))))

check-spares: $(foreach level,$(SPARES_LEVELS),check-spares-$(level))

.PHONY: check-spares
checks: check-spares
check-faults: $(foreach level,$(SPARES_LEVELS),check-spares-$(level)-fault check-spares-$(level)-used)
