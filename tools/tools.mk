#==============================================================================
# tools.mk : tool names and how each step calls them
#==============================================================================

SYNTH       := gatesyn
PNR         := laypnr
EQCHECK     := eqcheck
SIM         := poppy

THREADS     ?= 6
EQ_WALL_S   ?= 1800

# Version lines go into the content stamps, so a new tool redoes its steps.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | tail -1; \
                         $(EQCHECK) --version 2>&1 | head -1)

#------------------------------------------------------------------------------
# Synthesis: $(call run_synth,LEVEL,OUT_DIR,RTL_FILES)
#------------------------------------------------------------------------------

SYNTH_INPUTS := tools/synth.tcl
run_synth    = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

#------------------------------------------------------------------------------
# Layout stage: $(call run_stage,STAGE,LEVEL,IN_DIR,OUT_DIR)
#------------------------------------------------------------------------------

# Hooks hold what a stage needs of the tool's own commands.
# The top's ECO stage runs the open extractor for its clock balance, since
# laypnr's extraction read the clk tree 13.5 ps earlier at SS than the
# sign-off's on run 20's layout.
run_stage = FLOW_LEVEL=$(2) FLOW_IN=$(3) FLOW_OUT=$(4) FLOW_HOOKS=tools/hooks THREADS=$(THREADS) \
            FLOW_EXTRACTOR=$(or $(OPENROAD),openroad) \
            $(PNR) -threads $(THREADS) -no_init -no_splash -exit flow/stages/$(1).tcl

#------------------------------------------------------------------------------
# Equivalence: $(call run_equivalence,LEVEL,NETLIST,STAGES_DIR,WORK_DIR,RTL_FILES)
#------------------------------------------------------------------------------

EQUIV_INPUTS    := tools/eqcheck.sh tools/eqcheck.yaml.in
run_equivalence  = THREADS=$(THREADS) EQ_WALL_S=$(EQ_WALL_S) tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)

#------------------------------------------------------------------------------
# Scan-in independence: $(call run_scan_in,LEVEL,NETLIST,WORK_DIR)
#------------------------------------------------------------------------------

run_scan_in = tools/scan_in.sh $(1) $(2) $(3)

#------------------------------------------------------------------------------
# Four-state simulation: $(call run_four_state,FILE_LIST,TOP,SEED)
#------------------------------------------------------------------------------

run_four_state = $(SIM) sim --threads 1 --build-threads $(CHECK_THREADS) -f $(1) --top $(2) --seed $(3)

#------------------------------------------------------------------------------
# Flat timing: $(call run_flat_timing,CORNER,SDC,OUT_DIR)
#------------------------------------------------------------------------------

run_flat_timing = FLAT_CORNER=$(1) FLAT_SDC=$(2) FLAT_OUT=$(3) BUILD=$(BUILD) \
                  $(PNR) -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl
