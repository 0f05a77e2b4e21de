#==============================================================================
# coupling_spice.mk : circuit simulation of coupled victim nets
#==============================================================================
# Included by the top Makefile after coupling.mk, which gives the databases,
# views, hold target and report folder.

#------------------------------------------------------------------------------
# Circuit simulation of victim nets
#------------------------------------------------------------------------------

PYTHON                   ?= python3
NGSPICE                  ?= ngspice
PDK_ROOT                 ?= /opt/pdk
COUPLING_SPICE_KIT       ?= $(PDK_ROOT)/asap7
COUPLING_SPICE_THREADS   ?= 4

# Setup is simulated at SS with the neighbours switching against the victim,
# hold at FF with them switching the same way. A case is level, edge, mode,
# scope and the number of victims. Scope heads takes the victims from the
# paths of the scan-in ports to the chain heads, so the tile's second hold
# victim is a chain head in shift, and scope data leaves those paths out,
# since hold in func times the same chain heads.
COUPLING_SPICE_CASES     ?= sad_tile:setup:func:all:2 sad_tile:hold:func:data:1 sad_tile:hold:shift:heads:1 \
                            callao_ime:setup:func:all:2 callao_ime:hold:func:all:2
COUPLING_SPICE_DB_sad_tile   ?= $(BUILD)/sad_tile/final/final.odb
COUPLING_SPICE_DB_callao_ime ?= $(COUPLING_DB)

# Victims named for one case, or else picked from the worst endpoints of
# the router's coupled timing and of the static bound.
COUPLING_SPICE_NETS      ?=
COUPLING_SPICE_ENDPOINTS ?= 20

# Static hold at FF of each level and mode
COUPLING_SPICE_STATIC    ?= sad_tile:func sad_tile:shift callao_ime:func callao_ime:shift

# A simulated hold push beyond the router's by more than this sends hold
# back to the static figure.
COUPLING_SPICE_MARGIN    ?= $(COUPLING_HOLD_TARGET)

# The deck with every coupling grounded must come this close to the timer's
# plain stage, as a share.
COUPLING_SPICE_TOLERANCE ?= 0.20

COUPLING_SPICE_DIR       ?= $(REPORT_DIR)/coupling_spice
COUPLING_SPICE_REPORT    := $(REPORT_DIR)/coupling_spice.txt
coupling_spice_database   = $(COUPLING_SPICE_DB_$(firstword $(subst :, ,$(1))))
COUPLING_SPICE_RUNS      := $(foreach case,$(COUPLING_SPICE_CASES),$(case):$(call coupling_spice_database,$(case)))
COUPLING_SPICE_STATICS   := $(foreach case,$(COUPLING_SPICE_STATIC),$(case):$(call coupling_spice_database,$(case)))

# $(call coupling_victims,LEVEL,CORNER,EDGE,NETS,DATABASE,OUT_DIR,MODE,SCOPE,PICK)
coupling_victims = FLOW_LEVEL=$(1) FLOW_IN=$$(dirname $(5))/ FLOW_OUT=$(6) FLOW_HOOKS=tools/hooks \
                   THREADS=$(COUPLING_SPICE_THREADS) TILE_VIEWS=$(COUPLING_VIEWS) \
                   COUPLING_CORNER=$(2) COUPLING_EDGE=$(3) COUPLING_VICTIMS='$(4)' \
                   COUPLING_MODE=$(or $(7),func) COUPLING_SCOPE=$(or $(8),all) COUPLING_PICK=$(or $(9),2) \
                   COUPLING_ENDPOINTS=$(COUPLING_SPICE_ENDPOINTS) \
                   COUPLING_DB=$(5) COUPLING_OUT=$(6)/victims.txt COUPLING_SPEF=$(6)/victims.spef \
                   $(PNR) -threads $(COUPLING_SPICE_THREADS) -no_init -no_splash -exit scripts/coupling_victims.tcl

# $(call static_hold,LEVEL,MODE,DATABASE,REPORT_FILE)
static_hold = FLOW_LEVEL=$(1) FLOW_IN=$$(dirname $(3))/ FLOW_OUT=$$(dirname $(4)) FLOW_HOOKS=tools/hooks \
              THREADS=$(COUPLING_SPICE_THREADS) TILE_VIEWS=$(COUPLING_VIEWS) \
              STATIC_HOLD_DB=$(3) STATIC_HOLD_MODE=$(2) STATIC_HOLD_OUT=$(4) STATIC_HOLD_TARGET=$(COUPLING_HOLD_TARGET) \
              $(PNR) -threads $(COUPLING_SPICE_THREADS) -no_init -no_splash -exit scripts/static_hold.tcl

# $(call coupling_spice,LISTING,WORK_DIR,REPORT_FILE,OPTIONS)
coupling_spice = $(PYTHON) scripts/coupling_spice.py --listing $(1) --kit $(COUPLING_SPICE_KIT) --work $(2) \
                 --report $(3) --threads $(COUPLING_SPICE_THREADS) --ngspice $(NGSPICE) \
                 --margin $(COUPLING_SPICE_MARGIN) --tolerance $(COUPLING_SPICE_TOLERANCE) $(4)

# Each case lists its stages and neighbours and writes the parasitics, then
# the simulator runs its decks. Every case runs even when one fails, and the
# joined report is written only when each ended with its figures, and each
# level and mode with its static hold. A case whose decks miss the deck
# check keeps its figures for the joined report, which lists the miss, and
# the target fails.
report-coupling-spice:
	@rm -f $(COUPLING_SPICE_REPORT)
	@mkdir -p $(COUPLING_SPICE_DIR)
	@if [ -n "$(strip $(COUPLING_SPICE_NETS))" ] && [ $(words $(COUPLING_SPICE_CASES)) != 1 ]; then \
	   echo "COUPLING SPICE FAIL: nets are named for $(words $(COUPLING_SPICE_CASES)) cases, name one case"; exit 1; \
	 fi
	@status=0; reports=; statics=; \
	 for case in $(COUPLING_SPICE_STATICS); do \
	   set -- $$(echo $$case | tr : ' '); level=$$1; mode=$$2; database=$$3; \
	   report=$(COUPLING_SPICE_DIR)/static_hold_$${level}_$$mode.txt; log=$${report%.txt}.log; \
	   $(call static_hold,$$level,$$mode,$$database,$$report) > $$log 2>&1; \
	   grep '^STATIC HOLD' $$log; \
	   if ! grep -q '^STATIC HOLD DONE' $$log || [ ! -f $$report ]; then \
	     grep -q '^STATIC HOLD FAIL' $$log || { tail -5 $$log; echo "STATIC HOLD FAIL $$level $$mode: no verdict, see $$log"; }; \
	     status=1; continue; \
	   fi; \
	   statics="$$statics $$report"; \
	 done; \
	 for case in $(COUPLING_SPICE_RUNS); do \
	   set -- $$(echo $$case | tr : ' '); level=$$1; edge=$$2; mode=$$3; scope=$$4; pick=$$5; database=$$6; \
	   corner=SS; [ $$edge = hold ] && corner=FF; \
	   name=$${level}_$${edge}_$$mode; dir=$(COUPLING_SPICE_DIR)/$$name; report=$(COUPLING_SPICE_DIR)/$$name.txt; \
	   rm -rf $$dir $$report $(COUPLING_SPICE_DIR)/$$name.json; mkdir -p $$dir; \
	   log=$$dir/victims.log; \
	   $(call coupling_victims,$$level,$$corner,$$edge,$(COUPLING_SPICE_NETS),$$database,$$dir,$$mode,$$scope,$$pick) > $$log 2>&1; result=$$?; \
	   grep '^VICTIMS' $$log; \
	   if [ $$result != 0 ] || ! grep -q '^VICTIMS DONE' $$log; then \
	     grep -q '^VICTIMS FAIL' $$log || { tail -5 $$log; echo "VICTIMS FAIL $$level $$corner $$edge: no verdict, see $$log"; }; \
	     status=1; continue; \
	   fi; \
	   log=$$dir/spice.log; \
	   $(call coupling_spice,$$dir/victims.txt,$$dir/decks,$$report) > $$log 2>&1; result=$$?; \
	   grep '^COUPLING SPICE' $$log; \
	   if [ $$result != 0 ] && grep -q '^COUPLING SPICE FAIL: the deck check failed' $$log && [ -f $(COUPLING_SPICE_DIR)/$$name.json ]; then \
	     : deck check missed, figures kept; \
	   elif [ $$result != 0 ]; then \
	     grep -q '^COUPLING SPICE FAIL' $$log || { tail -5 $$log; echo "COUPLING SPICE FAIL $$name: no verdict, see $$log"; }; \
	     rm -f $$report $(COUPLING_SPICE_DIR)/$$name.json; status=1; continue; \
	   fi; \
	   reports="$$reports $$report"; \
	 done; \
	 if [ $$status != 0 ] || [ -z "$$reports" ]; then \
	   echo "COUPLING SPICE FAIL: a case gave no figures, so no joined report"; exit 1; \
	 fi; \
	 log=$(COUPLING_SPICE_DIR)/join.log; \
	 $(PYTHON) scripts/coupling_spice.py --join $$reports --static $$statics --report $(COUPLING_SPICE_REPORT) > $$log 2>&1; result=$$?; \
	 grep '^COUPLING SPICE' $$log; \
	 if ! grep -q '^COUPLING SPICE DONE' $$log; then \
	   grep -q '^COUPLING SPICE FAIL' $$log || { tail -5 $$log; echo "COUPLING SPICE FAIL: the reports were not joined, see $$log"; }; \
	   rm -f $(COUPLING_SPICE_REPORT); exit 1; \
	 fi; \
	 echo "coupling simulation report in $(COUPLING_SPICE_REPORT)"; \
	 exit $$result

#------------------------------------------------------------------------------
# Planted faults
#------------------------------------------------------------------------------

# A net that the design does not have; the simulator replaced by a command
# that fails; a listing without a victim's static stage; runs too short for
# the victim's far end to switch, so that no delay is measured, at SS and at
# FF; a hold listing whose neighbours never switch; a hold listing whose
# timer stage is taken 40 % shorter than it is, which the deck check must
# fail; a join of a case that left no figures; a static hold session in a
# mode that has no constraints; a join of a static hold report without its
# static figure; and a launch so early that the victim's input edge falls
# inside the decks' power-up. The hold faults take the tile's chain head in
# shift, whose session is the shortest.
COUPLING_SPICE_FAULT := $(CHECKS)/coupling_spice_fault

report-coupling-spice-fault:
	@rm -rf $(COUPLING_SPICE_FAULT)
	@mkdir -p $(COUPLING_SPICE_FAULT)/missing $(COUPLING_SPICE_FAULT)/setup $(COUPLING_SPICE_FAULT)/hold $(COUPLING_SPICE_FAULT)/static
	$(call expect_failure,$(call coupling_victims,callao_ime,SS,setup,no_such_net,$(COUPLING_SPICE_DB_callao_ime),$(COUPLING_SPICE_FAULT)/missing,func,all,1),$(COUPLING_SPICE_FAULT)/missing.log,VICTIMS FAIL)
	@$(call coupling_victims,callao_ime,SS,setup,,$(COUPLING_SPICE_DB_callao_ime),$(COUPLING_SPICE_FAULT)/setup,func,all,1) \
	  > $(COUPLING_SPICE_FAULT)/setup/victims.log 2>&1 || { tail -5 $(COUPLING_SPICE_FAULT)/setup/victims.log; exit 1; }
	@$(call coupling_victims,sad_tile,FF,hold,,$(COUPLING_SPICE_DB_sad_tile),$(COUPLING_SPICE_FAULT)/hold,shift,heads,1) \
	  > $(COUPLING_SPICE_FAULT)/hold/victims.log 2>&1 || { tail -5 $(COUPLING_SPICE_FAULT)/hold/victims.log; exit 1; }
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/setup/victims.txt,$(COUPLING_SPICE_FAULT)/simulator,$(COUPLING_SPICE_FAULT)/simulator.txt,--ngspice false),$(COUPLING_SPICE_FAULT)/simulator.log,COUPLING SPICE FAIL)
	$(call plant,$(COUPLING_SPICE_FAULT)/setup/victims.txt,$(COUPLING_SPICE_FAULT)/stage/victims.txt,$$_ = "" if /^stage \S+ static /)
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/stage/victims.txt,$(COUPLING_SPICE_FAULT)/stage,$(COUPLING_SPICE_FAULT)/stage.txt),$(COUPLING_SPICE_FAULT)/stage.log,COUPLING SPICE FAIL)
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/setup/victims.txt,$(COUPLING_SPICE_FAULT)/short,$(COUPLING_SPICE_FAULT)/short.txt,--networks ladder --settle 20),$(COUPLING_SPICE_FAULT)/short.log,COUPLING SPICE FAIL)
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/hold/victims.txt,$(COUPLING_SPICE_FAULT)/hold_short,$(COUPLING_SPICE_FAULT)/hold_short.txt,--networks ladder --settle 5),$(COUPLING_SPICE_FAULT)/hold_short.log,COUPLING SPICE FAIL)
	$(call plant,$(COUPLING_SPICE_FAULT)/hold/victims.txt,$(COUPLING_SPICE_FAULT)/held/victims.txt,s/^(neighbour .*) \S+ \S+$$/$$1 none none/)
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/held/victims.txt,$(COUPLING_SPICE_FAULT)/held,$(COUPLING_SPICE_FAULT)/held.txt),$(COUPLING_SPICE_FAULT)/held.log,COUPLING SPICE FAIL)
	$(call plant,$(COUPLING_SPICE_FAULT)/hold/victims.txt,$(COUPLING_SPICE_FAULT)/nominal/victims.txt,if (/^stage \S+ nominal /) { @f = split; $$f[6] = 0.6 * ($$f[6] + $$f[10]); $$f[10] = 0; $$_ = "@f\n" })
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/nominal/victims.txt,$(COUPLING_SPICE_FAULT)/nominal,$(COUPLING_SPICE_FAULT)/nominal.txt,--networks extracted),$(COUPLING_SPICE_FAULT)/nominal.log,the deck check failed)
	$(call expect_failure,$(PYTHON) scripts/coupling_spice.py --join $(COUPLING_SPICE_FAULT)/held.txt --report $(COUPLING_SPICE_FAULT)/joined.txt,$(COUPLING_SPICE_FAULT)/joined.log,COUPLING SPICE FAIL)
	$(call expect_failure,$(call static_hold,sad_tile,scan,$(COUPLING_SPICE_DB_sad_tile),$(COUPLING_SPICE_FAULT)/static/scan.txt),$(COUPLING_SPICE_FAULT)/static_mode.log,STATIC HOLD FAIL)
	@$(call static_hold,sad_tile,shift,$(COUPLING_SPICE_DB_sad_tile),$(COUPLING_SPICE_FAULT)/static/shift.txt) \
	  > $(COUPLING_SPICE_FAULT)/static/shift.log 2>&1 || { tail -5 $(COUPLING_SPICE_FAULT)/static/shift.log; exit 1; }
	$(call plant,$(COUPLING_SPICE_FAULT)/static/shift.txt,$(COUPLING_SPICE_FAULT)/static/planted.txt,$$_ = "" if /^static /)
	$(call expect_failure,$(PYTHON) scripts/coupling_spice.py --join $(COUPLING_SPICE_FAULT)/nominal.txt --static $(COUPLING_SPICE_FAULT)/static/planted.txt --report $(COUPLING_SPICE_FAULT)/static_joined.txt,$(COUPLING_SPICE_FAULT)/static_joined.log,COUPLING SPICE FAIL)
	$(call expect_failure,$(call coupling_spice,$(COUPLING_SPICE_FAULT)/hold/victims.txt,$(COUPLING_SPICE_FAULT)/early,$(COUPLING_SPICE_FAULT)/early.txt,--launch 15),$(COUPLING_SPICE_FAULT)/early.log,the power-up)

.PHONY: report-coupling-spice report-coupling-spice-fault
check-faults: report-coupling-spice-fault
