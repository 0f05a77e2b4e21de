#==============================================================================
# reports.mk : cell, power and hold-buffer classes of a top
#==============================================================================
# Included by the top Makefile after checks.mk, which gives expect_failure
# and plant.

BUILD          ?= build
CHECKS         ?= build/checks
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3
STA            ?= sta

REPORT_TOP_DIR ?= $(BUILD)/callao_ime
REPORT_SIGNOFF ?= $(BUILD)/signoff/callao_ime
REPORT_DIR     ?= $(BUILD)/reports
REPORT_NAME    ?= $(notdir $(REPORT_TOP_DIR))
REPORT_THREADS ?= 4
REPORT_CORNER  ?= FF
REPORT_MODE    ?= layout

# The layout's hold_margin, so that the derived buffer counts aim where
# the repair aimed.
REPORT_MARGIN  ?= 10

REPORT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
REPORT_LEFS    := $(foreach vt,L R SL,$(REPORT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(REPORT_LEF_DIR)/fakeram_256x64.lef $(BUILD)/sad_tile/views/sad_tile.lef

#------------------------------------------------------------------------------
# Cells and power
#------------------------------------------------------------------------------

# $(call cell_classes,NETLIST,POWER_TSV)
cell_classes = $(PYTHON) scripts/cell_classes.py $(1) --power $(2) $(addprefix --lef ,$(REPORT_LEFS))

report-cells:
	@mkdir -p $(REPORT_DIR)
	@$(call cell_classes,$(REPORT_TOP_DIR)/final/final.v,$(REPORT_SIGNOFF)/power/instances.tsv) \
	  > $(REPORT_DIR)/$(REPORT_NAME)_cells.txt; status=$$?; \
	 cat $(REPORT_DIR)/$(REPORT_NAME)_cells.txt; exit $$status

# One power row renamed to a prefix that no class knows, and one hold
# buffer of the netlist renamed the same way.
report-cells-fault:
	@rm -rf $(CHECKS)/cells_fault
	$(call plant,$(REPORT_SIGNOFF)/power/instances.tsv,$(CHECKS)/cells_fault/instances.tsv,s/^hold(\d+)\t/gain$$1\t/ if !$$done && /^hold/ && ($$done = 1))
	$(call expect_failure,$(call cell_classes,$(REPORT_TOP_DIR)/final/final.v,$(CHECKS)/cells_fault/instances.tsv),$(CHECKS)/cells_fault/power.log,CELLS FAIL)
	$(call plant,$(REPORT_TOP_DIR)/final/final.v,$(CHECKS)/cells_fault/final.v,s/^(\s*\w+) hold(\d+) /$$1 gain$$2 / if !$$done && /^\s*\w+ hold\d+ / && ($$done = 1))
	$(call expect_failure,$(call cell_classes,$(CHECKS)/cells_fault/final.v,$(REPORT_SIGNOFF)/power/instances.tsv),$(CHECKS)/cells_fault/netlist.log,CELLS FAIL)

#------------------------------------------------------------------------------
# Hold buffers
#------------------------------------------------------------------------------

# $(call hold_classes,TOP_DIR,SIGNOFF_DIR)
hold_classes = HOLD_TOP_DIR=$(1) HOLD_SIGNOFF=$(2) HOLD_CORNER=$(REPORT_CORNER) HOLD_MODE=$(REPORT_MODE) \
               HOLD_MARGIN=$(REPORT_MARGIN) HOLD_THREADS=$(REPORT_THREADS) BUILD=$(BUILD) \
               $(STA) -threads $(REPORT_THREADS) -no_init -no_splash -exit scripts/hold_classes.tcl

report-hold:
	@mkdir -p $(REPORT_DIR)
	@$(call hold_classes,$(REPORT_TOP_DIR),$(REPORT_SIGNOFF)) \
	  > $(REPORT_DIR)/$(REPORT_NAME)_hold_$(REPORT_CORNER)_$(REPORT_MODE).log 2>&1; status=$$?; \
	 grep '^HOLD' $(REPORT_DIR)/$(REPORT_NAME)_hold_$(REPORT_CORNER)_$(REPORT_MODE).log || status=1; exit $$status

# Parasitics that are not there
report-hold-fault:
	@rm -rf $(CHECKS)/hold_fault
	@mkdir -p $(CHECKS)/hold_fault/parasitics
	$(call expect_failure,$(call hold_classes,$(REPORT_TOP_DIR),$(CHECKS)/hold_fault),$(CHECKS)/hold_fault/run.log,HOLD FAIL)

.PHONY: report-cells report-cells-fault report-hold report-hold-fault
check-faults: report-cells-fault report-hold-fault
