#==============================================================================
# coupling.mk : coupling-aware timing of the routed levels
#==============================================================================
# Included by the top Makefile after checks.mk and reports.mk, which give
# expect_failure, REPORT_DIR and CHECKS.

ifndef PNR
include tools/tools.mk
endif

BUILD             ?= build
CHECKS            ?= build/checks
REPORT_DIR        ?= $(BUILD)/reports

COUPLING_TOP_DIR  ?= $(BUILD)/callao_ime
COUPLING_DB       ?= $(COUPLING_TOP_DIR)/final/final.odb
COUPLING_VIEWS    ?= $(or $(TILE_VIEWS),$(BUILD)/sad_tile/views)
COUPLING_NAME     ?= $(notdir $(COUPLING_TOP_DIR))
COUPLING_THREADS  ?= 4
COUPLING_MODES    ?= func shift
COUPLING_CORNERS  := SS FF

# Release 1.4's targets of both levels, setup at SS and hold at FF, in ps
COUPLING_SETUP_TARGET ?= 0
COUPLING_HOLD_TARGET  ?= 5

# $(call coupling_timing,CORNER,DATABASE,REPORT_FILE,LEVEL,MODE)
coupling_timing = FLOW_LEVEL=$(or $(4),callao_ime) FLOW_IN=$(dir $(2)) FLOW_OUT=$(dir $(3)) FLOW_HOOKS=tools/hooks \
                  THREADS=$(COUPLING_THREADS) TILE_VIEWS=$(COUPLING_VIEWS) COUPLING_TILE_CLOCK=$$tile \
                  COUPLING_TILE_BUDGETS=$$budgets COUPLING_CORNER=$(1) COUPLING_DB=$(2) COUPLING_OUT=$(3) \
                  COUPLING_MODE=$(or $(5),func) \
                  COUPLING_SETUP_TARGET=$(COUPLING_SETUP_TARGET) COUPLING_HOLD_TARGET=$(COUPLING_HOLD_TARGET) \
                  $(PNR) -threads $(COUPLING_THREADS) -no_init -no_splash -exit scripts/coupling_timing.tcl

# The top's sessions judge the tile's pins against the port budgets of the
# tile's own constraints in the mode, which count from the mean clock arrival
# of the tile's registers. $(call tile_clock,CORNER,LOG,MODE) measures the
# mean on the routed tile and reads the budgets back from the timer. It
# leaves the mean in the shell's tile and the budget table's file in
# budgets, each empty when the session failed.
COUPLING_TILE_DB  ?= $(BUILD)/sad_tile/final/final.odb

tile_clock = FLOW_LEVEL=sad_tile FLOW_IN=$(dir $(COUPLING_TILE_DB)) FLOW_OUT=$(dir $(2)) FLOW_HOOKS=tools/hooks \
             THREADS=$(COUPLING_THREADS) TILE_CLOCK_CORNER=$(1) TILE_CLOCK_MODE=$(or $(3),func) \
             TILE_CLOCK_DB=$(COUPLING_TILE_DB) \
             $(PNR) -threads $(COUPLING_THREADS) -no_init -no_splash -exit scripts/tile_clock.tcl > $(2) 2>&1; \
             grep '^TILE \(CLOCK\|BUDGETS\)' $(2); \
             tile=$$(sed -n "s/^TILE CLOCK $(1) $(or $(3),func) mean \([0-9.]*\) ps.*/\1/p" $(2)); \
             budgets=$$(sed -n "s/^TILE BUDGETS $(1) $(or $(3),func): \([^,]*\),.*/\1/p" $(2))

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

# One session a mode and corner. The joined report is written only when
# every session ends with its figures.
COUPLING_REPORT := $(REPORT_DIR)/$(COUPLING_NAME)_coupling.txt

report-coupling:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(COUPLING_REPORT)
	@status=0; \
	 for mode in $(COUPLING_MODES); do for corner in $(COUPLING_CORNERS); do \
	   log=$(REPORT_DIR)/$(COUPLING_NAME)_coupling_$${mode}_$$corner.log; \
	   $(call tile_clock,$$corner,$(REPORT_DIR)/$(COUPLING_NAME)_tile_clock_$${mode}_$$corner.log,$$mode); \
	   $(call coupling_timing,$$corner,$(COUPLING_DB),$(REPORT_DIR)/$(COUPLING_NAME)_coupling_$${mode}_$$corner.txt,,$$mode) > $$log 2>&1 || status=1; \
	   grep '^COUPLING' $$log; \
	   grep -q "^COUPLING DONE $$corner $$mode" $$log || { status=1; grep -q '^COUPLING FAIL' $$log || \
	     { tail -5 $$log; echo "COUPLING FAIL $$corner $$mode: no verdict, see $$log"; }; }; \
	 done; done; \
	 if [ $$status = 0 ]; then \
	   cat $(foreach mode,$(COUPLING_MODES),$(foreach corner,$(COUPLING_CORNERS),$(REPORT_DIR)/$(COUPLING_NAME)_coupling_$(mode)_$(corner).txt)) > $(COUPLING_REPORT); \
	   echo "coupling report in $(COUPLING_REPORT)"; \
	 fi; \
	 exit $$status

#------------------------------------------------------------------------------
# Planted faults
#------------------------------------------------------------------------------

# The timer asked for a coupling factor of 1, so that no arc moves, and the
# top's clock tree stage, which has no signal wires to couple.
report-coupling-fault:
	@rm -rf $(CHECKS)/coupling_fault
	@mkdir -p $(CHECKS)/coupling_fault
	$(call expect_failure,$(call tile_clock,SS,$(CHECKS)/coupling_fault/tile_clock_SS.log); \
	  COUPLING_FACTOR=1 $(call coupling_timing,SS,$(COUPLING_DB),$(CHECKS)/coupling_fault/factor.txt),$(CHECKS)/coupling_fault/factor.log,COUPLING FAIL)
	$(call expect_failure,$(call tile_clock,SS,$(CHECKS)/coupling_fault/tile_clock_SS.log); \
	  $(call coupling_timing,SS,$(COUPLING_TOP_DIR)/cts/cts.odb,$(CHECKS)/coupling_fault/unrouted.txt),$(CHECKS)/coupling_fault/unrouted.log,COUPLING FAIL)

# The tile's registers taken as clocked 500 ps later than its database
# gives, as by views and a database of different layouts, which puts the
# earliest tile inputs at FF under their least delay. Then the tile's
# budgets read back without one data port, which must fail as a miss.
check-coupling-pins-fault:
	@rm -rf $(CHECKS)/coupling_fault_pins
	@mkdir -p $(CHECKS)/coupling_fault_pins
	$(call expect_failure,$(call tile_clock,FF,$(CHECKS)/coupling_fault_pins/tile_clock_FF.log); \
	  tile=$$(awk -v mean="$$tile" 'BEGIN { if (mean != "") print mean + 500 }'); \
	  COUPLING_CHECK=1 $(call coupling_timing,FF,$(COUPLING_DB),$(CHECKS)/coupling_fault_pins/FF.txt),$(CHECKS)/coupling_fault_pins/FF.log,tile pins miss their budgets)
	$(call expect_failure,$(call tile_clock,FF,$(CHECKS)/coupling_fault_pins/tile_clock_FF.log); \
	  [ -n "$$budgets" ] && sed '/^row_raw\[0\] /d' $$budgets > $(CHECKS)/coupling_fault_pins/unbudgeted.txt; \
	  budgets=$(CHECKS)/coupling_fault_pins/unbudgeted.txt; \
	  COUPLING_CHECK=1 $(call coupling_timing,FF,$(COUPLING_DB),$(CHECKS)/coupling_fault_pins/unbudgeted_FF.txt),$(CHECKS)/coupling_fault_pins/unbudgeted.log,pins whose port has no budget)

#------------------------------------------------------------------------------
# Check of each level
#------------------------------------------------------------------------------

# The routed level under coupling against release 1.4's targets, one session
# a mode and corner. The check fails on a miss, on noise cures left on in
# the database, and on anything that the report fails on.
define coupling_check
check-coupling-$(1):
	@rm -rf $$(CHECKS)/coupling_$(1)
	@mkdir -p $$(CHECKS)/coupling_$(1)
	@status=0; \
	 for mode in $$(COUPLING_MODES); do for corner in $$(COUPLING_CORNERS); do \
	   log=$$(CHECKS)/coupling_$(1)/$$$${mode}_$$$$corner.log; \
	   $(if $(filter callao_ime,$(1)),$$(call tile_clock,$$$$corner,$$(CHECKS)/coupling_$(1)/tile_clock_$$$${mode}_$$$$corner.log,$$$$mode);) \
	   COUPLING_CHECK=1 $$(call coupling_timing,$$$$corner,$$(BUILD)/$(1)/final/final.odb,$$(CHECKS)/coupling_$(1)/$$$${mode}_$$$$corner.txt,$(1),$$$$mode) \
	     > $$$$log 2>&1 || status=1; \
	   grep '^COUPLING' $$$$log; \
	   grep -q "^COUPLING DONE $$$$corner $$$$mode" $$$$log || { status=1; grep -q '^COUPLING FAIL' $$$$log || \
	     { tail -5 $$$$log; echo "COUPLING FAIL $(1) $$$$corner $$$$mode: no verdict, see $$$$log"; }; }; \
	   grep -q "^COUPLING FAIL" $$$$log && status=1; \
	 done; done; \
	 if [ $$$$status = 0 ]; then echo "COUPLING PASS $(1): $$(COUPLING_MODES), setup at SS and hold at FF meet $$(COUPLING_SETUP_TARGET) and $$(COUPLING_HOLD_TARGET) ps"; \
	 else echo "COUPLING FAIL $(1)"; fi; \
	 exit $$$$status

# The routed level with every cell at the slowest flavour, written over
# the final database of the build given.
check-coupling-$(1)-plant:
	@FLOW_LEVEL=$(1) FLOW_IN=$$(BUILD)/$(1)/final/ FLOW_OUT=$$(CHECKS)/ FLOW_HOOKS=tools/hooks THREADS=$$(COUPLING_THREADS) \
	  TILE_VIEWS=$$(COUPLING_VIEWS) PLANT_DB=$$(BUILD)/$(1)/final/final.odb \
	  $$(PNR) -threads $$(COUPLING_THREADS) -no_init -no_splash -exit scripts/plant_coupling.tcl

.PHONY: check-coupling-$(1) check-coupling-$(1)-plant
endef

$(foreach level,sad_tile callao_ime,$(eval $(call coupling_check,$(level))))

checks: check-coupling-sad_tile check-coupling-callao_ime

.PHONY: report-coupling report-coupling-fault check-coupling-pins-fault
check-faults: report-coupling-fault check-coupling-pins-fault
