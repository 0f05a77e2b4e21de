#==============================================================================
# reports.mk : cell, power, hold-buffer and spare slack reports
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

#------------------------------------------------------------------------------
# Slack against one spare gate
#------------------------------------------------------------------------------

# SPARE_PARASITICS picks the parasitics: signoff reads the SS and FF files
# of the level's sign-off run in SPARE_SIGNOFF, extraction runs the flow's
# extraction stage on the routed level, and auto takes the sign-off run's
# when it finished (its report.json is there). SPARE_REGIONS picks the
# region table: settings, script, or auto for the level's spare_regions
# setting where it is given and the script's own table where not.
SPARE_SIGNOFF    ?= $(BUILD)/signoff
SPARE_PARASITICS ?= auto
SPARE_REGIONS    ?= auto
SPARE_DATA       ?= $(CHECKS)/spare_slack
SPARE_EXTRACTED  ?= $(CHECKS)/spare_parasitics
SPARE_CORNERS    := SS FF

# $(call spare_session,LEVEL,CORNER,SPEF,FROM,SDC,OUT_DIR)
spare_session = SPARE_LEVEL=$(1) SPARE_CORNER=$(2) SPARE_SPEF=$(3) SPARE_SPEF_FROM="$(4)" SPARE_SDC=$(5) \
                SPARE_OUT=$(6) SPARE_REGIONS=$(SPARE_REGIONS) SPARE_THREADS=$(REPORT_THREADS) BUILD=$(BUILD) \
                $(STA) -threads $(REPORT_THREADS) -no_init -no_splash -exit scripts/spare_slack.tcl

# $(call spare_extract,LEVEL,OUT_DIR) leaves OUT_DIR/LEVEL.spef.
spare_extract = mkdir -p $(2) && $(call run_stage,spef,$(1),$(BUILD)/$(1)/final/,$(2)) > $(2)/extraction.log 2>&1 \
                && test -s $(2)/$(1).spef

# Each corner is timed in a session of its own, both run even when one
# fails, and the table is written only from two finished sessions.
define spare_rules
report-spare-slack-$(1): THREADS := $(REPORT_THREADS)
report-spare-slack-$(1):
	@mkdir -p $(SPARE_DATA) $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/$(1)_spare_slack.txt
	@SECONDS=0; case "$(SPARE_PARASITICS)" in \
	   auto) if [ -f $(SPARE_SIGNOFF)/$(1)/report.json ]; then from=signoff; else from=extraction; fi ;; \
	   signoff|extraction) from=$(SPARE_PARASITICS) ;; \
	   *) echo "SPARE FAIL $(1): SPARE_PARASITICS must be auto, signoff or extraction"; exit 1 ;; \
	 esac; \
	 if [ $$$$from = signoff ]; then \
	   spef=$(SPARE_SIGNOFF)/$(1)/parasitics/%.spef; label="sign-off run $(SPARE_SIGNOFF)/$(1)"; \
	 else \
	   rm -rf $(SPARE_EXTRACTED)/$(1); \
	   $$(call spare_extract,$(1),$(SPARE_EXTRACTED)/$(1)) \
	     || { tail -5 $(SPARE_EXTRACTED)/$(1)/extraction.log; echo "SPARE FAIL $(1): extraction, see $(SPARE_EXTRACTED)/$(1)/extraction.log"; exit 1; }; \
	   spef=$(SPARE_EXTRACTED)/$(1)/$(1).spef; label="extraction stage on $(BUILD)/$(1)/final"; \
	 fi; \
	 echo "parasitics of $(1): $$$$label"; \
	 status=0; \
	 for corner in $(SPARE_CORNERS); do \
	   log=$(SPARE_DATA)/$(1)_$$$$corner.log; \
	   $$(call spare_session,$(1),$$$$corner,$$$${spef//%/$$$$corner},$$$$label,constraints/$(1)_func.sdc,$(SPARE_DATA)) \
	     > $$$$log 2>&1 || status=1; \
	   grep -E '^SPARE (threshold|regions|unmatched|clock|PASS|FAIL|$(1) )' $$$$log; \
	   if ! grep -qE '^SPARE (PASS|FAIL)' $$$$log; then tail -5 $$$$log; echo "SPARE FAIL $(1) $$$$corner: no verdict, see $$$$log"; status=1; fi; \
	 done; \
	 if [ $$$$status -ne 0 ]; then echo "SPARE FAIL $(1): a corner failed, no table written"; exit 1; fi; \
	 tclsh scripts/spare_table.tcl $(1) $(SPARE_DATA)/$(1)_SS.tsv $(SPARE_DATA)/$(1)_FF.tsv $(REPORT_DIR)/$(1)_spare_slack.txt \
	   || exit 1; \
	 echo "spare slack of $(1) took $$$$SECONDS s"

.PHONY: report-spare-slack-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call spare_rules,$(level))))

report-spare-slack: $(foreach level,$(CHECK_LEVELS),report-spare-slack-$(level))

# A copy of the tile's constraints without its clock, parasitics that are
# not there, and data of both corners without register clock pins
SPARE_FAULT := $(CHECKS)/spare_fault
SPARE_FAULT_HEADER := threshold 50.0 threshold_raw 50.0 threshold_path planted netlist planted.v \
                      constraints planted.sdc parasitics planted.spef parasitics_from planted \
                      regions_from planted order sad unloaded_outputs 0 clocks clk clock_gates ICG \
                      clock_arrival planted macro_clock_pins 0

report-spare-slack-fault: THREADS := $(REPORT_THREADS)
report-spare-slack-fault:
	@rm -rf $(SPARE_FAULT)
	$(call plant,constraints/sad_tile_func.sdc,$(SPARE_FAULT)/sad_tile_func.sdc,s/^create_clock .*$$//)
	@$(call spare_extract,sad_tile,$(SPARE_FAULT)/parasitics) \
	  || { tail -5 $(SPARE_FAULT)/parasitics/extraction.log; echo "FAULT RUN BROKEN $@: extraction failed"; exit 1; }
	$(call expect_failure,$(call spare_session,sad_tile,SS,$(SPARE_FAULT)/parasitics/sad_tile.spef,extraction,$(SPARE_FAULT)/sad_tile_func.sdc,$(SPARE_FAULT)/clock),$(SPARE_FAULT)/clock.log,SPARE FAIL sad_tile SS)
	$(call expect_failure,$(call spare_session,sad_tile,FF,$(SPARE_FAULT)/absent.spef,extraction,constraints/sad_tile_func.sdc,$(SPARE_FAULT)/absent),$(SPARE_FAULT)/absent.log,SPARE FAIL sad_tile FF: cannot read)
	@mkdir -p $(SPARE_FAULT)/table
	@for corner in SS FF; do \
	   if [ $$corner = SS ]; then side=setup; else side=hold; fi; \
	   { printf '%s\t%s\n' level sad_tile corner $$corner side $$side $(SPARE_FAULT_HEADER); \
	     printf 'endpoint\tsad\tu_planted/D\t60.0\nend\t1\t0\n'; } > $(SPARE_FAULT)/table/sad_tile_$$corner.tsv; \
	 done
	$(call expect_failure,tclsh scripts/spare_table.tcl sad_tile $(SPARE_FAULT)/table/sad_tile_SS.tsv $(SPARE_FAULT)/table/sad_tile_FF.tsv $(SPARE_FAULT)/table/sad_tile_spare_slack.txt,$(SPARE_FAULT)/table.log,holds no register clock pins)

.PHONY: report-spare-slack report-spare-slack-fault
check-faults: report-spare-slack-fault
