#==============================================================================
# checks.mk : the project's own checks and their planted faults
#==============================================================================
# Included by the top Makefile, which sets SHELL, BUILD and the tool names.

BUILD          ?= build
CHECKS         ?= build/checks
FLOW_HOME      ?= /opt/orfs/flow
CHECK_THREADS  ?= 2
CHECK_LEVELS   := sad_tile callao_ime

CHECK_RTL      := $(sort $(wildcard rtl/*.sv))
CHECK_CELLS    := tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/fakeram_256x64.sv

VERILATOR      ?= verilator
VERILATOR_ARGS := --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# Four-state simulation of a file list, from an unknown start, is
# run_four_state of tools/tools.mk.

#------------------------------------------------------------------------------
# Fault runs
#------------------------------------------------------------------------------

# $(call expect_failure,COMMAND,LOG,VERDICT) passes only when COMMAND exits
# non-zero and its log holds the check's own failing verdict, so a crash or
# a broken build does not count as a fault seen.
define expect_failure
	@if $(1) > $(2) 2>&1; then tail -3 $(2); echo "FAULT MISSED $@: the check passed on the planted fault"; exit 1; fi
	@if ! grep -q '$(3)' $(2); then tail -5 $(2); echo "FAULT RUN BROKEN $@: no '$(3)' in $(2)"; exit 1; fi
	@grep '$(3)' $(2) | tail -1
	@echo "FAULT SEEN $@: the check failed on the planted fault, see $(2)"
endef

# $(call plant,SOURCE,COPY,PERL_EDIT) writes an edited copy and stops when
# the edit changed nothing.
define plant
	@if [ ! -f $(1) ]; then echo "FAULT NOT PLANTED $@: no $(1)"; exit 1; fi
	@mkdir -p $(dir $(2))
	@perl -pe '$(3)' $(1) > $(2)
	@if cmp -s $(1) $(2); then echo "FAULT NOT PLANTED $@: '$(3)' left $(1) unchanged"; exit 1; fi
endef

# $(call plant_by,SOURCE,COPY,COMMAND) writes the copy with COMMAND SOURCE
# COPY and stops when the command failed or changed nothing.
define plant_by
	@if [ ! -f $(1) ]; then echo "FAULT NOT PLANTED $@: no $(1)"; exit 1; fi
	@mkdir -p $(dir $(2))
	@$(3) $(1) $(2) || { echo "FAULT NOT PLANTED $@: $(3) failed on $(1)"; exit 1; }
	@if cmp -s $(1) $(2); then echo "FAULT NOT PLANTED $@: $(3) left $(1) unchanged"; exit 1; fi
endef

#------------------------------------------------------------------------------
# Latency
#------------------------------------------------------------------------------

LATENCY_CASE   ?= tests/cases/rate_terms
LATENCY_SRC    := scripts/latency/latency_harness.sv

# $(call latency_build,DIR,RTL_FILES)
latency_build = $(VERILATOR) $(VERILATOR_ARGS) --top-module latency_harness -Mdir $(1)/obj \
                $(2) $(CHECK_CELLS) $(LATENCY_SRC) -o latency_harness > $(1)/build.log 2>&1 \
                || { tail -20 $(1)/build.log; echo "LATENCY FAIL: build failed, see $(1)/build.log"; exit 1; }

latency_run   = $(1)/obj/latency_harness +verilator+quiet +case=$(LATENCY_CASE)

$(CHECKS)/latency/obj/latency_harness: $(CHECK_RTL) $(CHECK_CELLS) $(LATENCY_SRC)
	@mkdir -p $(CHECKS)/latency
	@$(call latency_build,$(CHECKS)/latency,$(CHECK_RTL))

check-latency: $(CHECKS)/latency/obj/latency_harness
	@$(call latency_run,$(CHECKS)/latency) 2>&1 | tee $(CHECKS)/latency/run.log | grep -v -e '^block ' -e '^- '
	@grep -E '^LATENCY (PASS|FAIL)' $(CHECKS)/latency/run.log | tail -1

# The merge waits 7 more cycles for the end of a block, so every result
# leaves at 18 cycles.
check-latency-fault:
	@rm -rf $(CHECKS)/latency_fault
	$(call plant,rtl/ime_result_merge.sv,$(CHECKS)/latency_fault/rtl/ime_result_merge.sv,s/TILE_LATENCY = 7\b/TILE_LATENCY = 14/)
	@$(call latency_build,$(CHECKS)/latency_fault,$(filter-out rtl/ime_result_merge.sv,$(CHECK_RTL)) $(CHECKS)/latency_fault/rtl/ime_result_merge.sv)
	$(call expect_failure,$(call latency_run,$(CHECKS)/latency_fault),$(CHECKS)/latency_fault/run.log,LATENCY FAIL)

#------------------------------------------------------------------------------
# Four-state reset
#------------------------------------------------------------------------------

XRESET_CASE    ?= tests/cases/rate_terms
XRESET_SEED    ?= 1
XRESET_EDGES   ?= 3
XRESET_SRC     := scripts/xreset/xreset_harness.sv

# $(call xreset_run,DIR,RTL_FILES)
xreset_run = { printf '%s\n' $(2) $(CHECK_CELLS) $(XRESET_SRC) > $(1)/files.f; \
               $(call run_four_state,$(1)/files.f,xreset_harness,$(XRESET_SEED)) +case=$(XRESET_CASE) +reset_edges=$(XRESET_EDGES); }

check-xreset:
	@mkdir -p $(CHECKS)/xreset
	@$(call xreset_run,$(CHECKS)/xreset,$(CHECK_RTL)) 2>&1 | tee $(CHECKS)/xreset/run.log
	@grep -E '^XRESET (PASS|FAIL)' $(CHECKS)/xreset/run.log | tail -1

# The output queue's head valid loses its reset, so res_valid stays unknown.
check-xreset-fault:
	@rm -rf $(CHECKS)/xreset_fault
	$(call plant,rtl/ime_result_merge.sv,$(CHECKS)/xreset_fault/rtl/ime_result_merge.sv,s/^(\s*)head_valid <= 1.b0;/$$1\/\/ reset removed/)
	$(call expect_failure,$(call xreset_run,$(CHECKS)/xreset_fault,$(filter-out rtl/ime_result_merge.sv,$(CHECK_RTL)) $(CHECKS)/xreset_fault/rtl/ime_result_merge.sv),$(CHECKS)/xreset_fault/run.log,XRESET FAIL)

#------------------------------------------------------------------------------
# SLVT share
#------------------------------------------------------------------------------

# SLVT_NETLIST overrides the level's newest netlist.
define slvt_rules
check-slvt-$(1):
	@BUILD=$(BUILD) tclsh scripts/check_slvt.tcl $(1) $(SLVT_NETLIST)

# Every RVT cell of a copy of the netlist becomes SLVT, and a missing
# netlist must fail as well.
check-slvt-$(1)-fault:
	@rm -rf $(CHECKS)/slvt_fault/$(1)
	$$(call plant,$$(or $(SLVT_NETLIST),$$(firstword $$(wildcard $(BUILD)/$(1)/final/final.v $(BUILD)/$(1)/place/place.v $(BUILD)/$(1)/synth/synth.v)),$(BUILD)/$(1)/synth/synth.v),$(CHECKS)/slvt_fault/$(1)/netlist.v,s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g)
	$$(call expect_failure,tclsh scripts/check_slvt.tcl $(1) $(CHECKS)/slvt_fault/$(1)/netlist.v,$(CHECKS)/slvt_fault/$(1)/run.log,SLVT FAIL)
	$$(call expect_failure,tclsh scripts/check_slvt.tcl $(1) $(CHECKS)/slvt_fault/$(1)/absent.v,$(CHECKS)/slvt_fault/$(1)/absent.log,SLVT FAIL)

.PHONY: check-slvt-$(1) check-slvt-$(1)-fault
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call slvt_rules,$(level))))

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------

# Cell models come from the kit's slow-corner Liberty files of the three
# flavours that the flow maps to.
SCAN_LIBERTY    = $(foreach family,SEQ INVBUF SIMPLE AO OA,$(foreach vt,RVT LVT SLVT, \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

# A level's routed netlist, and the chain order of the stage that last
# stitched it: the tile orders its chains again behind the tree. SCAN_NETLIST
# and SCAN_ORDER override them.
scan_stage_sad_tile   := cts
scan_stage_callao_ime := place
scan_netlist   = $(or $(SCAN_NETLIST),$(BUILD)/$(1)/final/final.v)
scan_order     = $(or $(SCAN_ORDER),$(BUILD)/$(1)/$(scan_stage_$(1))/chains.txt)

# The top's tile chains run through the tile's own netlist and order file.
scan_args_sad_tile   :=
scan_args_callao_ime  = --netlist $(BUILD)/sad_tile/final/final.v --tile-ports u_tile:12 \
                        --instance-order sad_tile=$(BUILD)/sad_tile/$(scan_stage_sad_tile)/chains.txt \
                        --model tb/cells/fakeram_256x64.sv

# $(call scan_run,LEVEL,DIR,NETLIST,ORDER) traces the chains, then shifts
# through them even when the trace failed, and fails when either did.
scan_run = ( rm -rf $(2); mkdir -p $(2); \
             python3 scripts/scan/scan_bench.py --top $(1) --netlist $(3) --order $(4) $(scan_args_$(1)) \
               --liberty $(SCAN_LIBERTY) --out $(2); trace=$$?; \
             if [ -f $(2)/scan_tb.sv ]; then \
               $(call run_four_state,$(2)/files.f,scan_tb,1) | grep -v -e '^- ' -e 'has no time unit'; shift=$$?; \
             else shift=1; fi; \
             if [ $$trace -ne 0 ] || [ $$shift -ne 0 ]; then echo "SCAN FAIL $(1): trace $$trace, shift $$shift"; exit 1; fi )

define scan_rules
check-scan-$(1):
	@mkdir -p $(CHECKS)
	@$$(call scan_run,$(1),$(CHECKS)/scan_$(1),$$(call scan_netlist,$(1)),$$(call scan_order,$(1))) 2>&1 | tee $(CHECKS)/scan_$(1).log

# Two flops of the level's first chain change places in a copy of the
# netlist, which only the flop contents show, and a scan input tied low
# breaks its second chain.
check-scan-$(1)-fault:
	@rm -rf $(CHECKS)/scan_fault_$(1) && mkdir -p $(CHECKS)/scan_fault_$(1)
	@python3 scripts/scan/plant_fault.py swap $$(call scan_netlist,$(1)) $$(call scan_order,$(1)) $(CHECKS)/scan_fault_$(1)/swap.v 0
	$$(call expect_failure,$$(call scan_run,$(1),$(CHECKS)/scan_fault_$(1)/swap,$(CHECKS)/scan_fault_$(1)/swap.v,$$(call scan_order,$(1))),$(CHECKS)/scan_fault_$(1)/swap.log,SCAN MISS)
	@python3 scripts/scan/plant_fault.py cut $$(call scan_netlist,$(1)) $$(call scan_order,$(1)) $(CHECKS)/scan_fault_$(1)/cut.v 1
	$$(call expect_failure,$$(call scan_run,$(1),$(CHECKS)/scan_fault_$(1)/cut,$(CHECKS)/scan_fault_$(1)/cut.v,$$(call scan_order,$(1))),$(CHECKS)/scan_fault_$(1)/cut.log,SCAN MISS)

.PHONY: check-scan-$(1) check-scan-$(1)-fault
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

#------------------------------------------------------------------------------
# Flat timing
#------------------------------------------------------------------------------

# The routed netlists of both levels and the parasitics of their last
# sign-off run are read, nothing is rebuilt. Both modes are timed at both
# corners, and each port counts from the mean clock arrival of the top's own
# registers of its clock, as in the top's sign-off.
FLAT_SDC_DIR ?= constraints
FLAT_MODES   ?= func shift
FLAT_CORNERS := SS FF

# Floors of release 1.3 in ps: setup at SS and hold at FF
export FLAT_SETUP_FLOOR ?= 10
export FLAT_HOLD_FLOOR  ?= 5

# $(call flat_run,DIR,SDC_DIR,MODES) times each mode at each corner in a
# session of its own, from SDC_DIR/callao_ime_MODE.sdc, and fails when any
# session failed or stopped without a verdict.
flat_run = ( mkdir -p $(1); status=0; SECONDS=0; \
             for mode in $(3); do for corner in $(FLAT_CORNERS); do \
               mkdir -p $(1)/$$mode; \
               FLAT_MODE=$$mode $(call run_flat_timing,$$corner,$(2)/callao_ime_$$mode.sdc,$(1)/$$mode) \
                 > $(1)/$$mode/$$corner.log 2>&1 || status=1; \
               grep -E '^(unannotated|FLAT|FIGURE|(SS|FF) )' $(1)/$$mode/$$corner.log; \
               if ! grep -qE '^FLAT (PASS|FAIL)' $(1)/$$mode/$$corner.log; then \
                 tail -5 $(1)/$$mode/$$corner.log; echo "FLAT BROKEN $$corner $$mode: no verdict, see $(1)/$$mode/$$corner.log"; status=1; \
               fi; \
             done; done; \
             echo "flat timing took $$SECONDS s"; exit $$status )

check-flat:
	@mkdir -p $(CHECKS)/flat
	@$(call flat_run,$(CHECKS)/flat,$(FLAT_SDC_DIR),$(FLAT_MODES)) 2>&1 | tee $(CHECKS)/flat.log

# The sign-off does not copy its own runs' parasitics into the copy of the
# project where it plants faults, so this variant extracts both routed levels
# with the hand-off's extraction stage and then times them as check-flat does.
# Its slack differs from check-flat's because the extraction does.
FLAT_EXTRACTED := $(CHECKS)/flat_parasitics

check-flat-extracted: THREADS := $(CHECK_THREADS)
check-flat-extracted:
	@rm -rf $(FLAT_EXTRACTED) && mkdir -p $(FLAT_EXTRACTED)
	@for level in sad_tile callao_ime; do \
	   $(call run_stage,spef,$$level,$(BUILD)/$$level/final/,$(FLAT_EXTRACTED)) > $(FLAT_EXTRACTED)/$$level.log 2>&1 \
	     || { tail -5 $(FLAT_EXTRACTED)/$$level.log; echo "FLAT FAIL extraction of $$level, see $(FLAT_EXTRACTED)/$$level.log"; exit 1; }; \
	   tail -1 $(FLAT_EXTRACTED)/$$level.log; \
	 done
	@export FLAT_PARASITICS=$(FLAT_EXTRACTED); \
	 $(call flat_run,$(CHECKS)/flat_extracted,$(FLAT_SDC_DIR),$(FLAT_MODES)) 2>&1 | tee $(CHECKS)/flat_extracted.log

# The clock period of a copy of the functional constraints is 100 ps
# shorter, which the tile's worst path cannot meet. In a second copy the
# AXI4-Lite budgets count from the axil_clk edge at the port, not from the
# top's registers.
check-flat-fault:
	@rm -rf $(CHECKS)/flat_fault
	$(call plant,$(FLAT_SDC_DIR)/callao_ime_func.sdc,$(CHECKS)/flat_fault/callao_ime_func.sdc,s/^set clk_period 833$$/set clk_period 733/)
	$(call expect_failure,$(call flat_run,$(CHECKS)/flat_fault,$(CHECKS)/flat_fault,func),$(CHECKS)/flat_fault/run.log,FLAT FAIL)
	$(call plant,$(FLAT_SDC_DIR)/callao_ime_func.sdc,$(CHECKS)/flat_fault/reference/callao_ime_func.sdc,s/^set config \[at_mean_arrival axil_clk\]$$/set config [list -clock axil_clk]/)
	$(call expect_failure,$(call flat_run,$(CHECKS)/flat_fault/reference,$(CHECKS)/flat_fault/reference,func),$(CHECKS)/flat_fault/reference/run.log,no port reference for axil_clk)

# The same flat design with each level's parasitics as the hand-off's
# extraction stage writes them, couplings kept, timed with the router's
# crosstalk terms against release 1.4's coupled targets in ps. Both levels
# are extracted from their final databases into the check's folder, unless
# FLAT_COUPLED_TILE_SPEF or FLAT_COUPLED_TOP_SPEF names a file already made.
FLAT_COUPLED_TILE_SPEF ?=
FLAT_COUPLED_TOP_SPEF  ?=
FLAT_COUPLED_EXTRACTED := $(CHECKS)/flat_coupled_parasitics
export FLAT_COUPLED_SETUP_TARGET ?= 0
export FLAT_COUPLED_HOLD_TARGET  ?= 5

# $(call flat_coupled_run,DIR,TILE_SPEF,TOP_SPEF) times each mode at each
# corner in a session of its own and fails when any session failed or
# stopped without a verdict.
flat_coupled_run = ( mkdir -p $(1); status=0; SECONDS=0; \
  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
    mkdir -p $(1)/$$mode; \
    FLOW_HOOKS=tools/hooks FLAT_COUPLED=1 FLAT_TILE_SPEF=$(2) FLAT_TOP_SPEF=$(3) FLAT_MODE=$$mode \
      $(call run_flat_timing,$$corner,$(FLAT_SDC_DIR)/callao_ime_$$mode.sdc,$(1)/$$mode) > $(1)/$$mode/$$corner.log 2>&1 || status=1; \
    grep -E '^(unannotated|couplings|FLAT|FIGURE|(SS|FF) )' $(1)/$$mode/$$corner.log; \
    if ! grep -qE '^FLAT COUPLED (PASS|FAIL)' $(1)/$$mode/$$corner.log; then \
      tail -5 $(1)/$$mode/$$corner.log; echo "FLAT COUPLED BROKEN $$corner $$mode: no verdict, see $(1)/$$mode/$$corner.log"; status=1; \
    fi; \
  done; done; \
  echo "coupled flat timing took $$SECONDS s"; exit $$status )

# $(call flat_coupled_extraction,DIR) writes the files that are not given
# into DIR, and the spef functions name the file of each level.
flat_coupled_extraction = \
  for level in $(if $(FLAT_COUPLED_TILE_SPEF),,sad_tile) $(if $(FLAT_COUPLED_TOP_SPEF),,callao_ime); do \
    $(call run_stage,spef,$$level,$(BUILD)/$$level/final/,$(1)) > $(1)/$$level.log 2>&1 \
      || { tail -5 $(1)/$$level.log; echo "FLAT COUPLED FAIL extraction of $$level, see $(1)/$$level.log"; exit 1; }; \
    tail -1 $(1)/$$level.log; \
  done
flat_coupled_tile_spef = $(or $(FLAT_COUPLED_TILE_SPEF),$(1)/sad_tile.spef)
flat_coupled_top_spef  = $(or $(FLAT_COUPLED_TOP_SPEF),$(1)/callao_ime.spef)

check-flat-coupled: THREADS := $(CHECK_THREADS)
check-flat-coupled:
	@rm -rf $(FLAT_COUPLED_EXTRACTED) && mkdir -p $(FLAT_COUPLED_EXTRACTED) $(CHECKS)/flat_coupled
	@$(call flat_coupled_extraction,$(FLAT_COUPLED_EXTRACTED))
	@$(call flat_coupled_run,$(CHECKS)/flat_coupled,$(call flat_coupled_tile_spef,$(FLAT_COUPLED_EXTRACTED)),$(call flat_coupled_top_spef,$(FLAT_COUPLED_EXTRACTED))) \
	  2>&1 | tee $(CHECKS)/flat_coupled.log

# A copy of the tile's parasitics loses its coupling capacitors, as a file
# written without couplings would be, and must not pass for coupled.
FLAT_PLAIN_EDIT := $$section = $$1 if /^\*(CAP|RES|CONN|END)/; $$_ = "" if $$section eq "CAP" && /^\d+ \S+ \S+ \S+\s*$$/

FLAT_FAULT_EXTRACTED := $(CHECKS)/flat_coupled_fault/parasitics

check-flat-coupled-fault: THREADS := $(CHECK_THREADS)
check-flat-coupled-fault:
	@rm -rf $(CHECKS)/flat_coupled_fault && mkdir -p $(FLAT_FAULT_EXTRACTED)
	@$(call flat_coupled_extraction,$(FLAT_FAULT_EXTRACTED))
	$(call plant,$(call flat_coupled_tile_spef,$(FLAT_FAULT_EXTRACTED)),$(CHECKS)/flat_coupled_fault/sad_tile.spef,$(FLAT_PLAIN_EDIT))
	$(call expect_failure,$(call flat_coupled_run,$(CHECKS)/flat_coupled_fault,$(CHECKS)/flat_coupled_fault/sad_tile.spef,$(call flat_coupled_top_spef,$(FLAT_FAULT_EXTRACTED))),$(CHECKS)/flat_coupled_fault/run.log,hold no couplings)

#------------------------------------------------------------------------------
# Floorplan and fanout
#------------------------------------------------------------------------------

# check-LEVEL itself is a rule of the top Makefile. The faults go into a
# copy of the placed DEF, beside a copy of its chains: in the tile a flop
# takes over the loads of 12 gate outputs, 30 in all, and in the top u_tile1
# moves 5 um east, which widens its west channel past the limit.
FLOORPLAN_FAULT_sad_tile   = python3 scripts/plant_fanout.py $(1) $(2)
FLOORPLAN_SAYS_sad_tile   := FAIL  fanout
FLOORPLAN_FAULT_callao_ime = perl -pe 's/^(\s*- u_tile1 sad_tile \+ FIXED \( )(\d+)/$$1.($$2 + 5000)/e' $(1) > $(2)
FLOORPLAN_SAYS_callao_ime := FAIL  channels

define floorplan_fault_rules
check-$(1)-fault:
	@rm -rf $(CHECKS)/floorplan_fault/$(1) && mkdir -p $(CHECKS)/floorplan_fault/$(1)/place
	@cp $(BUILD)/$(1)/place/chains.txt $(CHECKS)/floorplan_fault/$(1)/place/
	@$$(call FLOORPLAN_FAULT_$(1),$(BUILD)/$(1)/place/place.def,$(CHECKS)/floorplan_fault/$(1)/place/place.def)
	$$(call expect_failure,FLOW_LEVEL=$(1) CHECK_DIR=$(CHECKS)/floorplan_fault/$(1)/place \
	  $$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl,$(CHECKS)/floorplan_fault/$(1)/run.log,$$(FLOORPLAN_SAYS_$(1)))

.PHONY: check-$(1)-fault
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call floorplan_fault_rules,$(level))))

#------------------------------------------------------------------------------
# Routed utilization
#------------------------------------------------------------------------------

# UTIL_DEF overrides the routed tile's DEF.
UTIL_DEF ?= $(BUILD)/sad_tile/final/final.def

# $(call utilization_run,DEF)
utilization_run = FLOW_LEVEL=sad_tile CHECK_DEF=$(1) $(OPENROAD) -no_init -no_splash -exit scripts/check_utilization.tcl

check-utilization:
	@mkdir -p $(CHECKS)
	@$(call utilization_run,$(UTIL_DEF)) 2>&1 | grep -v '^\[INFO' | tee $(CHECKS)/utilization.log

# Every row of a copy of the DEF, and the die, is twice as wide, so the
# cells fill half the core whatever the outline.
UTIL_FAULT := s/^(ROW .* DO )(\d+)/$$1.(2 * $$2)/e; s/^(DIEAREA \( 0 0 \) \( )(\d+)/$$1.(2 * $$2)/e

check-utilization-fault:
	@rm -rf $(CHECKS)/utilization_fault
	$(call plant,$(UTIL_DEF),$(CHECKS)/utilization_fault/final.def,$(UTIL_FAULT))
	$(call expect_failure,$(call utilization_run,$(CHECKS)/utilization_fault/final.def),$(CHECKS)/utilization_fault/run.log,UTILIZATION FAIL)

#------------------------------------------------------------------------------
# All checks
#------------------------------------------------------------------------------

checks: check-latency check-xreset $(foreach level,$(CHECK_LEVELS),check-slvt-$(level) check-scan-$(level) check-$(level)) \
        check-utilization check-flat check-flat-coupled check-result-count check-clock-balance check-scan-in

check-faults: check-latency-fault check-xreset-fault check-flat-fault check-flat-coupled-fault check-utilization-fault check-result-count-fault \
              check-clock-balance-fault check-scan-in-fault \
              $(foreach level,$(CHECK_LEVELS),check-slvt-$(level)-fault check-scan-$(level)-fault check-$(level)-fault)

.PHONY: checks check-faults check-latency check-latency-fault check-xreset check-xreset-fault \
        check-flat check-flat-extracted check-flat-fault check-flat-coupled check-flat-coupled-fault check-utilization check-utilization-fault

#------------------------------------------------------------------------------
# scan_en in the shift mode
#------------------------------------------------------------------------------

# Least setup and hold slack on the scan_en paths of each level at SS and
# FF, with the parasitics of its last sign-off run. The sign-off's slack
# check judges them; this prints the figure that the run record gives.
report-scan-enable:
	@mkdir -p $(CHECKS)/scan_enable
	@status=0; for level in $(CHECK_LEVELS); do for corner in SS FF; do \
	   SLACK_LEVEL=$$level SLACK_CORNER=$$corner BUILD=$(BUILD) $(STA) -no_init -exit scripts/scan_enable_slack.tcl \
	     > $(CHECKS)/scan_enable/$${level}_$$corner.log 2>&1 || status=1; \
	   grep '^SCAN_EN' $(CHECKS)/scan_enable/$${level}_$$corner.log || status=1; \
	 done; done; exit $$status

.PHONY: report-scan-enable

# Least slack between clk and axil_clk at the top, in both modes at SS and
# FF, with the 40 ps pin skew allowance of the constraints
report-clock-pair:
	@mkdir -p $(CHECKS)/clock_pair
	@status=0; for mode in func shift; do for corner in SS FF; do \
	   SLACK_MODE=$$mode SLACK_CORNER=$$corner BUILD=$(BUILD) $(STA) -no_init -exit scripts/clock_pair_slack.tcl \
	     > $(CHECKS)/clock_pair/$${mode}_$$corner.log 2>&1 || status=1; \
	   grep '^CLOCKS' $(CHECKS)/clock_pair/$${mode}_$$corner.log || status=1; \
	 done; done; exit $$status

.PHONY: report-clock-pair

#------------------------------------------------------------------------------
# Result counter width and wrap
#------------------------------------------------------------------------------

# No bench case reaches bit 9 of RESULTS, so the counter is simulated alone
# through more than 2^16 transfers.
COUNT_RTL      := rtl/ime_result_count.sv
COUNT_SRC      := tests/result_count/harness.sv
COUNT_SEED     ?= 1

# $(call count_run,DIR,RTL_FILE)
count_run = { printf '%s\n' $(2) $(COUNT_SRC) > $(1)/files.f; \
              $(call run_four_state,$(1)/files.f,result_count_harness,$(COUNT_SEED)); }

# A run that ends without its own verdict fails as well.
check-result-count:
	@mkdir -p $(CHECKS)/result_count
	@$(call count_run,$(CHECKS)/result_count,$(COUNT_RTL)) > $(CHECKS)/result_count/run.log 2>&1; status=$$?; \
	 grep '^COUNT' $(CHECKS)/result_count/run.log; \
	 if [ $$status -ne 0 ] || ! grep -q '^COUNT PASS' $(CHECKS)/result_count/run.log; then \
	   grep -q '^COUNT FAIL' $(CHECKS)/result_count/run.log || echo "COUNT FAIL no verdict, exit $$status, see $(CHECKS)/result_count/run.log"; \
	   exit 1; \
	 fi

# The counter of a copy keeps 9 bits, so it wraps at 512.
check-result-count-fault:
	@rm -rf $(CHECKS)/result_count_fault
	$(call plant,$(COUNT_RTL),$(CHECKS)/result_count_fault/ime_result_count.sv,s/logic \[15:0\] count_q;/logic [8:0]  count_q;/)
	$(call expect_failure,$(call count_run,$(CHECKS)/result_count_fault,$(CHECKS)/result_count_fault/ime_result_count.sv),$(CHECKS)/result_count_fault/run.log,COUNT FAIL)

.PHONY: check-result-count check-result-count-fault

#------------------------------------------------------------------------------
# Clock balance and crossings between the clocks
#------------------------------------------------------------------------------

# At each corner the axil_clk registers' mean arrival must lie from 0 to
# BALANCE_WINDOW ps after the clk registers' mean arrival. CROSSING_SPEF
# holds % for the corner.
BALANCE_WINDOW      := 41.6
BALANCE_CORNERS     := SS FF
CROSSING_BUILD      ?= $(BUILD)
CROSSING_NETLIST    ?= $(CROSSING_BUILD)/callao_ime/final/final.v
CROSSING_SPEF       ?= $(CROSSING_BUILD)/signoff/callao_ime/parasitics/%.spef
CROSSING_TILE_VIEWS ?= $(CROSSING_BUILD)/sad_tile/views

# $(call balance_run,DIR,NETLIST,SPEF) times each corner in a session of its
# own. The register arrivals, hold buffers by clocks, worst paths between the
# clocks and, at FF, the crossing paths' hold need are printed, and the run
# fails when a corner is outside the window or ended without its line.
balance_run = ( mkdir -p $(1); outside=; broken=; \
  for corner in $(BALANCE_CORNERS); do \
    CROSSING_CORNER=$$corner CROSSING_NETLIST=$(2) CROSSING_SPEF=$(3) CROSSING_TILE_VIEWS=$(CROSSING_TILE_VIEWS) \
    BALANCE_WINDOW=$(BALANCE_WINDOW) $(STA) -threads $(CHECK_THREADS) -no_init -exit scripts/crossing_buffers.tcl \
      > $(1)/$$corner.log 2>&1; status=$$?; \
    grep -E '^(CROSSINGS|HOLD NEED [a-z_]+ to|BALANCE)' $(1)/$$corner.log; \
    line=$$(grep -E "^BALANCE $$corner  clk .* (inside|outside)$$" $(1)/$$corner.log | tail -1); \
    if [ $$status -ne 0 ] || [ -z "$$line" ]; then \
      error=$$(grep -m1 "^BALANCE $$corner error: " $(1)/$$corner.log | cut -d' ' -f2-); \
      broken="$$broken, $${error:-$$corner ended without a verdict} (exit $$status, see $(1)/$$corner.log)"; \
    elif [[ $$line == *outside ]]; then \
      outside="$$outside, $$corner $$(echo "$$line" | grep -oE 'difference [-+0-9.]+ ps')"; \
    fi; \
  done; \
  if [ -n "$$broken" ]; then echo "BALANCE FAIL $${broken\#, }$$outside"; exit 1; fi; \
  if [ -n "$$outside" ]; then echo "BALANCE FAIL outside 0 to +$(BALANCE_WINDOW) ps: $${outside\#, }"; exit 1; fi; \
  echo "BALANCE PASS" )

check-clock-balance:
	@mkdir -p $(CHECKS)/balance
	@$(call balance_run,$(CHECKS)/balance,$(CROSSING_NETLIST),$(CROSSING_SPEF)) 2>&1 | tee $(CHECKS)/balance.log

# The earlier name of the same run
report-crossings: check-clock-balance

# The sign-off plants its faults in a copy that lacks its own parasitics, so
# this variant extracts the routed top with the open extractor that the
# sign-off runs, whose one SPEF serves both corners, and then runs the check
# on it. The router's own extraction read the clk registers 21.8 ps earlier
# at SS than the sign-off on run 26's layout, which put the offset at +41.9 ps
# where the sign-off read +21.2 ps.
BALANCE_EXTRACTED := $(CHECKS)/balance_parasitics

check-clock-balance-extracted: THREADS := $(CHECK_THREADS)
check-clock-balance-extracted:
	@rm -rf $(BALANCE_EXTRACTED) && mkdir -p $(BALANCE_EXTRACTED)
	@$(subst flow/stages/spef.tcl,scripts/balance_parasitics.tcl,$(call run_stage,spef,callao_ime,$(CROSSING_BUILD)/callao_ime/final/,$(BALANCE_EXTRACTED))) > $(BALANCE_EXTRACTED)/extraction.log 2>&1 \
	  || { tail -5 $(BALANCE_EXTRACTED)/extraction.log; echo "BALANCE FAIL extraction, see $(BALANCE_EXTRACTED)/extraction.log"; exit 1; }
	@tail -1 $(BALANCE_EXTRACTED)/extraction.log
	@$(call balance_run,$(CHECKS)/balance_extracted,$(CROSSING_NETLIST),$(BALANCE_EXTRACTED)/callao_ime.spef) 2>&1 \
	  | tee $(CHECKS)/balance_extracted.log

# Every axil_clk_delay buffer of a copy of the routed netlist is taken out
# and its loads joined to its input net, so the axil_clk registers are
# reached without the root delay. The copy is timed with the same
# parasitics, in which the removed nets only warn.
check-clock-balance-fault:
	@rm -rf $(CHECKS)/balance_fault
	$(call plant_by,$(CROSSING_NETLIST),$(CHECKS)/balance_fault/final.v,python3 scripts/remove_clock_delay.py)
	$(call expect_failure,$(call balance_run,$(CHECKS)/balance_fault,$(CHECKS)/balance_fault/final.v,$(CROSSING_SPEF)),$(CHECKS)/balance_fault/run.log,BALANCE FAIL outside)

.PHONY: check-clock-balance check-clock-balance-extracted check-clock-balance-fault report-crossings
