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

#------------------------------------------------------------------------------
# Clock of a used spare flop
#------------------------------------------------------------------------------

# Each spare flop of the tile is joined in memory to its nearest ungated
# leaf and to its region's nearest gated leaf, and timed at SS and FF, one
# corner a session. The routed tree takes the sign-off run's parasitics of
# each corner in SPARE_CLOCK_SIGNOFF.
SPARE_CLOCK_DB      ?= $(BUILD)/sad_tile/final/final.odb
SPARE_CLOCK_SIGNOFF ?= $(BUILD)/signoff/sad_tile
SPARE_CLOCK_DATA    ?= $(CHECKS)/spare_clock
SPARE_CLOCK_THREADS ?= 4
SPARE_CLOCK_REPORT  := $(REPORT_DIR)/sad_tile_spare_clock.txt

# $(call spare_clock_session,CORNER,SPEF,SDC,OUT_DIR)
spare_clock_session = FLOW_LEVEL=sad_tile FLOW_IN=$(dir $(SPARE_CLOCK_DB)) FLOW_OUT=$(4)/ FLOW_HOOKS=tools/hooks \
                      THREADS=$(SPARE_CLOCK_THREADS) SPARE_CLOCK_CORNER=$(1) SPARE_CLOCK_DB=$(SPARE_CLOCK_DB) \
                      SPARE_CLOCK_SPEF=$(2) SPARE_CLOCK_SDC=$(3) \
                      $(PNR) -threads $(SPARE_CLOCK_THREADS) -no_init -no_splash -exit scripts/spare_clock.tcl

spare_clock_table = tclsh scripts/spare_clock_table.tcl sad_tile $(1)/sad_tile_spare_clock_SS.tsv \
                    $(1)/sad_tile_spare_clock_FF.tsv $(2)

# Both corners run even when one fails, and the table is written only from
# two finished sessions.
report-spare-clock:
	@mkdir -p $(SPARE_CLOCK_DATA) $(REPORT_DIR)
	@rm -f $(SPARE_CLOCK_REPORT) $(SPARE_CLOCK_DATA)/sad_tile_spare_clock_*.tsv
	@status=0; \
	 for corner in SS FF; do \
	   log=$(SPARE_CLOCK_DATA)/sad_tile_$$corner.log; \
	   $(call spare_clock_session,$$corner,$(SPARE_CLOCK_SIGNOFF)/parasitics/$$corner.spef,constraints/sad_tile_func.sdc,$(SPARE_CLOCK_DATA)) \
	     > $$log 2>&1 || status=1; \
	   grep -E '^SPARE CLOCK' $$log; \
	   if ! grep -qE '^SPARE CLOCK (PASS|FAIL)' $$log; then tail -5 $$log; echo "SPARE CLOCK FAIL sad_tile $$corner: no verdict, see $$log"; status=1; fi; \
	 done; \
	 if [ $$status -ne 0 ]; then echo "SPARE CLOCK FAIL sad_tile: a corner failed, no table written"; exit 1; fi; \
	 $(call spare_clock_table,$(SPARE_CLOCK_DATA),$(SPARE_CLOCK_REPORT)) > $(SPARE_CLOCK_DATA)/table.log 2>&1; status=$$?; \
	 grep -E '^SPARE CLOCK (PASS|FAIL)' $(SPARE_CLOCK_DATA)/table.log || { tail -5 $(SPARE_CLOCK_DATA)/table.log; status=1; }; \
	 exit $$status

# A copy of the tile's constraints without its clock, parasitics that are
# not there, and data whose SS session stopped before its end line
SPARE_CLOCK_FAULT := $(CHECKS)/spare_clock_fault

report-spare-clock-fault:
	@rm -rf $(SPARE_CLOCK_FAULT)
	$(call plant,constraints/sad_tile_func.sdc,$(SPARE_CLOCK_FAULT)/sad_tile_func.sdc,s/^create_clock .*$$//)
	$(call expect_failure,$(call spare_clock_session,SS,$(SPARE_CLOCK_SIGNOFF)/parasitics/SS.spef,$(SPARE_CLOCK_FAULT)/sad_tile_func.sdc,$(SPARE_CLOCK_FAULT)/clock),$(SPARE_CLOCK_FAULT)/clock.log,SPARE CLOCK FAIL sad_tile SS)
	$(call expect_failure,$(call spare_clock_session,FF,$(SPARE_CLOCK_FAULT)/absent.spef,constraints/sad_tile_func.sdc,$(SPARE_CLOCK_FAULT)/absent),$(SPARE_CLOCK_FAULT)/absent.log,SPARE CLOCK FAIL sad_tile FF: cannot read)
	@mkdir -p $(SPARE_CLOCK_FAULT)/table
	@for corner in SS FF; do \
	   { printf '%s\t%s\n' level sad_tile corner $$corner arrival planted routed_parasitics planted regions sad; \
	     printf 'region\tsad\t1\t1\t200.0\t200.0\n'; \
	     printf 'flop\tsad\tspare_sad_01_flop0\tungated\tplanted\tplanted/Y\t0\t0\t1\t1\t1\t210.0\t0\t0\t0\n'; \
	     if [ $$corner = FF ]; then printf 'end\t1\n'; fi; } > $(SPARE_CLOCK_FAULT)/table/sad_tile_spare_clock_$$corner.tsv; \
	 done
	$(call expect_failure,$(call spare_clock_table,$(SPARE_CLOCK_FAULT)/table,$(SPARE_CLOCK_FAULT)/table/report.txt),$(SPARE_CLOCK_FAULT)/table.log,has no end line)

.PHONY: report-spare-clock report-spare-clock-fault
check-faults: report-spare-clock-fault
