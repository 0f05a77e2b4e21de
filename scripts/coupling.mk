#==============================================================================
# coupling.mk : coupling-aware timing of the routed top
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
COUPLING_MODE     ?= func
COUPLING_CORNERS  := SS FF

# Release 1.3's targets of the top, setup at SS and hold at FF, in ps
COUPLING_SETUP_TARGET ?= 30
COUPLING_HOLD_TARGET  ?= 8

# $(call coupling_timing,CORNER,DATABASE,REPORT_FILE)
coupling_timing = FLOW_LEVEL=callao_ime FLOW_IN=$(dir $(2)) FLOW_OUT=$(dir $(3)) FLOW_HOOKS=tools/hooks \
                  THREADS=$(COUPLING_THREADS) TILE_VIEWS=$(COUPLING_VIEWS) \
                  COUPLING_CORNER=$(1) COUPLING_DB=$(2) COUPLING_OUT=$(3) COUPLING_MODE=$(COUPLING_MODE) \
                  COUPLING_SETUP_TARGET=$(COUPLING_SETUP_TARGET) COUPLING_HOLD_TARGET=$(COUPLING_HOLD_TARGET) \
                  $(PNR) -threads $(COUPLING_THREADS) -no_init -no_splash -exit scripts/coupling_timing.tcl

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

# One session a corner. The joined report is written only when both
# sessions end with their figures.
COUPLING_REPORT := $(REPORT_DIR)/$(COUPLING_NAME)_coupling.txt

report-coupling:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(COUPLING_REPORT)
	@status=0; \
	 for corner in $(COUPLING_CORNERS); do \
	   log=$(REPORT_DIR)/$(COUPLING_NAME)_coupling_$$corner.log; \
	   $(call coupling_timing,$$corner,$(COUPLING_DB),$(REPORT_DIR)/$(COUPLING_NAME)_coupling_$$corner.txt) > $$log 2>&1 || status=1; \
	   grep '^COUPLING' $$log; \
	   grep -q "^COUPLING DONE $$corner" $$log || { status=1; grep -q '^COUPLING FAIL' $$log || \
	     { tail -5 $$log; echo "COUPLING FAIL $$corner: no verdict, see $$log"; }; }; \
	 done; \
	 if [ $$status = 0 ]; then \
	   cat $(foreach corner,$(COUPLING_CORNERS),$(REPORT_DIR)/$(COUPLING_NAME)_coupling_$(corner).txt) > $(COUPLING_REPORT); \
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
	$(call expect_failure,COUPLING_FACTOR=1 $(call coupling_timing,SS,$(COUPLING_DB),$(CHECKS)/coupling_fault/factor.txt),$(CHECKS)/coupling_fault/factor.log,COUPLING FAIL)
	$(call expect_failure,$(call coupling_timing,SS,$(COUPLING_TOP_DIR)/cts/cts.odb,$(CHECKS)/coupling_fault/unrouted.txt),$(CHECKS)/coupling_fault/unrouted.log,COUPLING FAIL)

#------------------------------------------------------------------------------
# Circuit simulation of victim nets
#------------------------------------------------------------------------------

PYTHON                  ?= python3
NGSPICE                 ?= ngspice
PDK_ROOT                ?= /opt/pdk
COUPLING_SPICE_KIT      ?= $(PDK_ROOT)/asap7
COUPLING_SPICE_THREADS  ?= 2

# The victims of release 1.2's worst setup paths under coupling: the weight
# inverter of the intake and a broadcast flop of the feeder.
COUPLING_SPICE_NETS     ?= _08856_ _02671_
COUPLING_SPICE_DIR      ?= $(REPORT_DIR)/$(COUPLING_NAME)_coupling_spice
COUPLING_SPICE_REPORT   := $(REPORT_DIR)/$(COUPLING_NAME)_coupling_spice.txt

# $(call coupling_victims,NETS,DATABASE,OUT_DIR)
coupling_victims = FLOW_LEVEL=callao_ime FLOW_IN=$(dir $(2)) FLOW_OUT=$(3) FLOW_HOOKS=tools/hooks \
                   THREADS=$(COUPLING_SPICE_THREADS) TILE_VIEWS=$(COUPLING_VIEWS) COUPLING_CORNER=SS \
                   COUPLING_DB=$(2) COUPLING_OUT=$(3)/victims.txt COUPLING_SPEF=$(3)/victims.spef \
                   COUPLING_VICTIMS='$(1)' \
                   $(PNR) -threads $(COUPLING_SPICE_THREADS) -no_init -no_splash -exit scripts/coupling_victims.tcl

# $(call coupling_spice,LISTING,WORK_DIR,REPORT_FILE,OPTIONS)
coupling_spice = $(PYTHON) scripts/coupling_spice.py --listing $(1) --kit $(COUPLING_SPICE_KIT) --work $(2) \
                 --report $(3) --threads $(COUPLING_SPICE_THREADS) --ngspice $(NGSPICE) $(4)

# The timing step lists the stages and neighbours and writes the parasitics,
# then the simulator runs the decks. The report stays only when both end
# with their verdicts.
report-coupling-spice:
	@rm -rf $(COUPLING_SPICE_DIR) $(COUPLING_SPICE_REPORT)
	@mkdir -p $(COUPLING_SPICE_DIR)
	@log=$(COUPLING_SPICE_DIR)/victims.log; \
	 $(call coupling_victims,$(COUPLING_SPICE_NETS),$(COUPLING_DB),$(COUPLING_SPICE_DIR)) > $$log 2>&1; status=$$?; \
	 grep '^VICTIMS' $$log; \
	 if [ $$status != 0 ] || ! grep -q '^VICTIMS DONE' $$log; then \
	   grep -q '^VICTIMS FAIL' $$log || { tail -5 $$log; echo "VICTIMS FAIL: no verdict, see $$log"; }; exit 1; \
	 fi
	@log=$(COUPLING_SPICE_DIR)/spice.log; \
	 $(call coupling_spice,$(COUPLING_SPICE_DIR)/victims.txt,$(COUPLING_SPICE_DIR)/decks,$(COUPLING_SPICE_REPORT)) > $$log 2>&1; \
	 status=$$?; grep '^COUPLING SPICE' $$log; \
	 if [ $$status != 0 ] || ! grep -q '^COUPLING SPICE DONE' $$log; then \
	   grep -q '^COUPLING SPICE FAIL' $$log || { tail -5 $$log; echo "COUPLING SPICE FAIL: no verdict, see $$log"; }; \
	   rm -f $(COUPLING_SPICE_REPORT); exit 1; \
	 fi
	@echo "coupling simulation report in $(COUPLING_SPICE_REPORT)"

# A net that the design does not have; the simulator replaced by a command
# that fails; a listing without a victim's static stage; and runs too short
# for the victim's far end to switch, so that no delay is measured.
COUPLING_SPICE_FAULT := $(CHECKS)/coupling_spice_fault

report-coupling-spice-fault:
	@rm -rf $(COUPLING_SPICE_FAULT)
	@mkdir -p $(COUPLING_SPICE_FAULT)/missing
	$(call expect_failure,$(call coupling_victims,no_such_net,$(COUPLING_DB),$(COUPLING_SPICE_FAULT)/missing),$(COUPLING_SPICE_FAULT)/missing.log,VICTIMS FAIL)
	@$(call coupling_victims,$(firstword $(COUPLING_SPICE_NETS)),$(COUPLING_DB),$(COUPLING_SPICE_FAULT)) \
	  > $(COUPLING_SPICE_FAULT)/victims.log 2>&1 || { tail -5 $(COUPLING_SPICE_FAULT)/victims.log; exit 1; }
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/victims.txt,$(COUPLING_SPICE_FAULT)/simulator,$(COUPLING_SPICE_FAULT)/simulator.txt,--ngspice false),$(COUPLING_SPICE_FAULT)/simulator.log,COUPLING SPICE FAIL)
	$(call plant,$(COUPLING_SPICE_FAULT)/victims.txt,$(COUPLING_SPICE_FAULT)/stage/victims.txt,$$_ = "" if /^stage \S+ static /)
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/stage/victims.txt,$(COUPLING_SPICE_FAULT)/stage,$(COUPLING_SPICE_FAULT)/stage.txt),$(COUPLING_SPICE_FAULT)/stage.log,COUPLING SPICE FAIL)
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/victims.txt,$(COUPLING_SPICE_FAULT)/short,$(COUPLING_SPICE_FAULT)/short.txt,--networks ladder --settle 20),$(COUPLING_SPICE_FAULT)/short.log,COUPLING SPICE FAIL)

.PHONY: report-coupling report-coupling-fault report-coupling-spice report-coupling-spice-fault
check-faults: report-coupling-fault report-coupling-spice-fault
