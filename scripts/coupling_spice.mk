#==============================================================================
# coupling_spice.mk : circuit simulation of coupled victim nets
#==============================================================================
# Included by the top Makefile after coupling.mk, which gives the database,
# views and report folder.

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

.PHONY: report-coupling-spice report-coupling-spice-fault
check-faults: report-coupling-spice-fault
