#==============================================================================
# Makefile : synthesis, layout and checks by level and stage
#==============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

BUILD       ?= build
FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad
export FLOW_HOME

#------------------------------------------------------------------------------
# Levels
#------------------------------------------------------------------------------

LEVELS            := sad_tile

sad_tile_RTL      ?= $(sort $(wildcard rtl/tile_*.sv)) rtl/clock_gate.sv rtl/sad_tile.sv
sad_tile_STAGES   := floorplan scan place spares cts route eco finish

# The floorplan check, the picture and equivalence take the placed tile, as
# CI runs them.
sad_tile_CHECKED  := place

-include flow/callao_ime.mk

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

# $(call content_stamp,FILES,WORDS) writes the sum of the files' content and
# the words. The stamp's date moves only when the sum does, so a stage is
# redone when its inputs change and not when they are only touched.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $(@D)"; fi
endef

# $(call keep_log,LOG) prints the end of a failed step's log.
keep_log = || { echo "failed, see $(1)"; tail -25 $(1); exit 1; }

.PHONY: FORCE
FORCE:

#------------------------------------------------------------------------------
# Rules of one level
#------------------------------------------------------------------------------

define level_rules
$(1)_DIR    := $(BUILD)/$(1)
$(1)_SDC    := $$(wildcard constraints/$(1)_*.sdc)
$(1)_FLOW   := flow/settings/platform.tcl flow/settings/$(1).tcl \
               $$(sort $$(wildcard flow/$(1)/*.tcl)) $$(sort $$(wildcard flow/lib/*.tcl)) \
               $$(sort $$(wildcard flow/lib/*.py)) $$(sort $$(wildcard tools/hooks/*.tcl))
$(1)_LAST   := $$(lastword $$($(1)_STAGES))
$(1)_CHECKED ?= $$($(1)_LAST)

# Synthesis
$$($(1)_DIR)/synth/inputs.stamp: FORCE
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_SDC) $$(SYNTH_INPUTS) flow/settings/platform.tcl flow/settings/$(1).tcl,$$(TOOL_VERSIONS))

$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/synth/inputs.stamp
	@echo "synthesis of $(1)"
	@rm -rf $$(@D)/stages
	@$$(call run_synth,$(1),$$(@D),$$($(1)_RTL)) > $$(@D)/synth.log 2>&1 $$(call keep_log,$$(@D)/synth.log)
	@cat $$(@D)/summary.txt

synth-$(1): $$($(1)_DIR)/synth/synth.v

# Layout stages, each from the result of the one before
$(1)_PREV := $$($(1)_DIR)/synth/synth.v
$$(foreach stage,$$($(1)_STAGES),$$(eval $$(call stage_rules,$(1),$$(stage))))

# Picture, floorplan check and equivalence of the checked stage. A level may
# name its own picture command as LEVEL_PICTURE.
$$($(1)_DIR)/$$($(1)_CHECKED)/$(1).png: $$($(1)_DIR)/$$($(1)_CHECKED)/$$($(1)_CHECKED).odb flow/image.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) IMAGE_DEF=$$(@D)/$$($(1)_CHECKED).def IMAGE_FILE=$$@ \
	  timeout 600 $$(or $$($(1)_PICTURE),$$(OPENROAD) -no_init -no_splash -exit flow/image.tcl) > $$(@D)/image.log 2>&1 $$(call keep_log,$$(@D)/image.log)
	@test -s $$@

image-$(1): $$($(1)_DIR)/$$($(1)_CHECKED)/$(1).png

# The check reads the DEF and chains that the checked stage left and builds
# nothing, so that it also runs on a copied build. CI builds the stage first.
$(1)_FLOORPLAN_CHECK = FLOW_LEVEL=$(1) CHECK_DIR=$$($(1)_DIR)/$$($(1)_CHECKED) \
  $$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $$($(1)_DIR)/check.log

check-$(1):
	@mkdir -p $$($(1)_DIR)
	@$$($(1)_FLOORPLAN_CHECK)

$$($(1)_DIR)/equivalence/inputs.stamp: $$($(1)_DIR)/$$($(1)_CHECKED)/$$($(1)_CHECKED).odb FORCE
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_DIR)/$$($(1)_CHECKED)/$$($(1)_CHECKED).v $$(EQUIV_INPUTS),$$(TOOL_VERSIONS))

$$($(1)_DIR)/equivalence/pass: $$($(1)_DIR)/equivalence/inputs.stamp
	@echo "equivalence of $(1), $$($(1)_CHECKED) netlist against the RTL"
	@$$(call run_equivalence,$(1),$$($(1)_DIR)/$$($(1)_CHECKED)/$$($(1)_CHECKED).v,$$($(1)_DIR)/synth/stages,$$(@D),$$($(1)_RTL)) \
	  > $$(@D)/equivalence.log 2>&1 $$(call keep_log,$$(@D)/equivalence.log)
	@touch $$@

equivalence-$(1): $$($(1)_DIR)/equivalence/pass

ci-$(1): $$($(1)_DIR)/$$($(1)_CHECKED)/$$($(1)_CHECKED).odb image-$(1) equivalence-$(1)
	@$$($(1)_FLOORPLAN_CHECK)

clean-$(1):
	rm -rf $$($(1)_DIR)

.PHONY: synth-$(1) image-$(1) check-$(1) equivalence-$(1) ci-$(1) clean-$(1)
endef

define stage_rules
$($(1)_DIR)/$(2)/inputs.stamp: $($(1)_PREV) FORCE
	$$(call content_stamp,$($(1)_PREV) flow/stages/$(2).tcl $$($(1)_SDC) $$($(1)_FLOW),$$(TOOL_VERSIONS))

$($(1)_DIR)/$(2)/$(2).odb: $($(1)_DIR)/$(2)/inputs.stamp
	@echo "$(2) of $(1)"
	@$$(call run_stage,$(2),$(1),$(dir $($(1)_PREV)),$$(@D)) > $$(@D)/$(2).log 2>&1 \
	  || { mv -f $$@ $$@.failed 2>/dev/null; echo "failed, see $$(@D)/$(2).log"; tail -25 $$(@D)/$(2).log; exit 1; }
	@if [ -f $$(@D)/$(2).rpt ]; then cat $$(@D)/$(2).rpt; fi

$(2)-$(1): $($(1)_DIR)/$(2)/$(2).odb
.PHONY: $(2)-$(1)

$(1)_PREV := $($(1)_DIR)/$(2)/$(2).odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

#------------------------------------------------------------------------------
# Views of a hardened level
#------------------------------------------------------------------------------

# Abstract, netlist and a timing model a corner, from the level's latest
# stage. LEVEL_VIEWS_FROM names another stage, for instance place for views
# ahead of the routed tile. LEVEL_TOP names the module where it differs from
# the level, and the views carry its name.
VIEW_CORNERS := slow typical fast

define view_rules
$(1)_TOP        ?= $(1)
$(1)_VIEWS_FROM ?= $$($(1)_LAST)
$(1)_VIEWS_DIR  := $$($(1)_DIR)/views
$(1)_VIEWS_ODB  := $$($(1)_DIR)/$$($(1)_VIEWS_FROM)/$$($(1)_VIEWS_FROM).odb

$$($(1)_VIEWS_DIR)/inputs.stamp: $$($(1)_VIEWS_ODB) FORCE
	$$(call content_stamp,$$($(1)_VIEWS_ODB) flow/stages/views.tcl $$($(1)_SDC) $$($(1)_FLOW),$$($(1)_VIEWS_FROM) $$(TOOL_VERSIONS))

$$($(1)_VIEWS_DIR)/$$($(1)_TOP).lef $$($(1)_VIEWS_DIR)/$$($(1)_TOP).v &: $$($(1)_VIEWS_DIR)/inputs.stamp
	@echo "abstract and netlist of $(1) from $$($(1)_VIEWS_FROM)"
	@FLOW_VIEW=abstract $$(call run_stage,views,$$($(1)_TOP),$$(dir $$($(1)_VIEWS_ODB)),$$(@D)) \
	  > $$(@D)/abstract.log 2>&1 $$(call keep_log,$$(@D)/abstract.log)

$$($(1)_VIEWS_DIR)/$$($(1)_TOP)_%.lib: $$($(1)_VIEWS_DIR)/inputs.stamp
	@echo "$$* timing model of $(1) from $$($(1)_VIEWS_FROM)"
	@FLOW_VIEW=$$* $$(call run_stage,views,$$($(1)_TOP),$$(dir $$($(1)_VIEWS_ODB)),$$(@D)) \
	  > $$(@D)/$$*.log 2>&1 $$(call keep_log,$$(@D)/$$*.log)

views-$(1): $$($(1)_VIEWS_DIR)/$$($(1)_TOP).lef $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_VIEWS_DIR)/$$($(1)_TOP)_$$(corner).lib)
.PHONY: views-$(1)
endef

$(eval $(call view_rules,sad_tile))

#------------------------------------------------------------------------------
# GDS of a hardened level
#------------------------------------------------------------------------------

# The final DEF streamed with the cells' own layouts.
PYTHON ?= python3

define gds_rules
$$($(1)_DIR)/final/$(1).gds: $$($(1)_DIR)/$$($(1)_LAST)/$$($(1)_LAST).odb flow/merge_gds.py
	@echo "GDS of $(1)"
	@$$(PYTHON) flow/merge_gds.py $(1) $$(@D)/final.def $$@ > $$(@D)/merge_gds.log 2>&1 $$(call keep_log,$$(@D)/merge_gds.log)
	@tail -1 $$(@D)/merge_gds.log

gds-$(1): $$($(1)_DIR)/final/$(1).gds
.PHONY: gds-$(1)
endef

$(eval $(call gds_rules,sad_tile))

#------------------------------------------------------------------------------
# Picture of the routed top
#------------------------------------------------------------------------------

# The README's picture, drawn from the GDS of the top and committed with it
ROUTED_PICTURE := doc/images/callao_ime_routed.png

picture: $(BUILD)/callao_ime/final/callao_ime.gds flow/layout_picture.py
	@$(PYTHON) flow/layout_picture.py $< $(ROUTED_PICTURE) 900

# The specification's picture of the tile with its spare clusters marked
SPARES_PICTURE := doc/images/sad_tile_spares.png

picture-spares: $(BUILD)/sad_tile/final/final.odb flow/picture.py
	@$(PYTHON) flow/picture.py sad_tile $(BUILD)/sad_tile/final/final.def $(SPARES_PICTURE)

.PHONY: picture picture-spares

#------------------------------------------------------------------------------
# Own checks
#------------------------------------------------------------------------------

include scripts/checks.mk
include scripts/scan_in.mk
include scripts/reports.mk
include scripts/spares.mk
include scripts/coupling.mk
include scripts/coupling_spice.mk

#------------------------------------------------------------------------------
# Supply feed points of the top
#------------------------------------------------------------------------------

# The sign-off feeds the top's rails at points on its M9 straps under the
# bump pads. make bumps writes them into the top's sign-off configuration
# from the floorplan's grid, and make signoff stops when the committed points
# differ from the ones that the floorplan gives.
BUMPS_CONFIGS := signoff/callao_ime.toml
BUMPS_BLOCK   := $(BUILD)/callao_ime/bumps/sources.toml
BUMPS_BEGIN   := ^\# >>> generated by make bumps
BUMPS_END     := ^\# <<< end of generated feed points

$(BUMPS_BLOCK): $(BUILD)/callao_ime/floorplan/floorplan.odb flow/callao_ime/bumps.tcl flow/settings/callao_ime.tcl
	@mkdir -p $(@D)
	@BUMPS_DB=$< BUMPS_OUT=$@ $(PNR) -threads 1 -no_init -no_splash -exit flow/callao_ime/bumps.tcl \
	  > $(@D)/bumps.log 2>&1 $(call keep_log,$(@D)/bumps.log)
	@grep -E '^(VDD|VSS):' $(@D)/bumps.log

# $(call splice_bumps,CONFIG,OUT) writes the configuration with the new block.
splice_bumps = awk -v block=$(BUMPS_BLOCK) '/$(BUMPS_BEGIN)/ { print; while ((getline line < block) > 0) print line; close(block); skip = 1; next } \
                 /$(BUMPS_END)/ { skip = 0 } !skip' $(1) > $(2)

bumps: $(BUMPS_BLOCK)
	@for config in $(BUMPS_CONFIGS); do \
	   $(call splice_bumps,$$config,$$config.new) && mv -f $$config.new $$config && echo "feed points written into $$config"; \
	 done

check-bumps: $(BUMPS_BLOCK)
	@status=0; for config in $(BUMPS_CONFIGS); do \
	   $(call splice_bumps,$$config,$(BUMPS_BLOCK).config); \
	   if cmp -s $(BUMPS_BLOCK).config $$config; then echo "BUMPS PASS: feed points of $$config match the floorplan"; \
	   else diff $$config $(BUMPS_BLOCK).config | head -5; echo "BUMPS FAIL: run make bumps and commit $$config"; status=1; fi; \
	 done; exit $$status

.PHONY: bumps check-bumps

#------------------------------------------------------------------------------
# Release 1.1 outline for the frozen check
#------------------------------------------------------------------------------

# The top keeps release 1.1's die, rows, macros, pins and pin order. The
# sign-off's [frozen] check compares them with a DEF cut down from the
# release 1.1 top, which make outline-1.1 writes from the build of a
# checkout of commit 3d0ba9f (make gds-callao_ime_eco1 there), given as
# OUTLINE_FROM.
OUTLINE_DEF  := signoff/start/callao_ime_1.1.def
OUTLINE_FROM ?=

outline-1.1:
	@test -n "$(OUTLINE_FROM)" || { echo "OUTLINE_FROM names the release 1.1 build's callao_ime_eco1/final/final.def"; exit 1; }
	@$(PYTHON) scripts/outline_def.py $(OUTLINE_FROM) $(OUTLINE_DEF) \
	  "the release 1.1 top (commit 3d0ba9f, make gds-callao_ime_eco1)" sad_tile fakeram_256x64

# The tile's ports, pins, pin order and outline stay release 1.0's, which
# the top's floorplan rests on. Its [frozen] start is cut from the release
# 1.2 tile, built on a checkout of commit 7bffb24 (make gds-sad_tile there),
# given as OUTLINE_TILE_FROM. The taps stay in it, since the check reads a
# start without cells as broken.
OUTLINE_TILE_DEF  := signoff/start/sad_tile_1.2.def
OUTLINE_TILE_FROM ?=

outline-tile-1.2:
	@test -n "$(OUTLINE_TILE_FROM)" || { echo "OUTLINE_TILE_FROM names the release 1.2 build's sad_tile/final/final.def"; exit 1; }
	@$(PYTHON) scripts/outline_def.py $(OUTLINE_TILE_FROM) $(OUTLINE_TILE_DEF) \
	  "the release 1.2 tile (the sources of commit 7bffb24, make gds-sad_tile)" TAPCELL_ASAP7_75t_L

.PHONY: outline-1.1 outline-tile-1.2

#------------------------------------------------------------------------------
# Sign-off of every level
#------------------------------------------------------------------------------

# Each level is rebuilt to GDS first, the tile before the top that reads its
# views. Every sign-off run and the own checks run even where one fails, and
# the target fails if any of them did.
SIGNOFF_JOBS    ?= $(THREADS)
SIGNOFF_ARGS    ?=
SIGNOFF_CONFIGS := sad_tile callao_ime

signoff: gds-sad_tile views-sad_tile gds-callao_ime check-bumps
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    | tee $(BUILD)/signoff/$$config.log || status=1; \
	done; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

.PHONY: signoff

#------------------------------------------------------------------------------
# Hand-off to chip integration
#------------------------------------------------------------------------------

# The top's abstract, netlist and timing models come from the same views
# stage as the tile's, each model in a session of its own.
$(eval $(call view_rules,callao_ime))

# Parasitics of the routed level, from the stage that the GDS is streamed
# from.
define spef_rules
$(1)_TOP      ?= $(1)
$(1)_SPEF_DIR := $$($(1)_DIR)/spef
$(1)_SPEF_ODB := $$($(1)_DIR)/$$($(1)_LAST)/$$($(1)_LAST).odb

$$($(1)_SPEF_DIR)/inputs.stamp: $$($(1)_SPEF_ODB) FORCE
	$$(call content_stamp,$$($(1)_SPEF_ODB) flow/stages/spef.tcl $$($(1)_FLOW),$$($(1)_LAST) $$(TOOL_VERSIONS))

$$($(1)_SPEF_DIR)/$$($(1)_TOP).spef: $$($(1)_SPEF_DIR)/inputs.stamp
	@echo "parasitics of $(1) from $$($(1)_LAST)"
	@$$(call run_stage,spef,$$($(1)_TOP),$$(dir $$($(1)_SPEF_ODB)),$$(@D)) \
	  > $$(@D)/spef.log 2>&1 $$(call keep_log,$$(@D)/spef.log)
	@test -s $$@

spef-$(1): $$($(1)_SPEF_DIR)/$$($(1)_TOP).spef
.PHONY: spef-$(1)
endef

# Releases 1.0 to 1.3 are handed over from their release commits.
HANDOFF_RELEASE  := 1.5
HANDOFF_LEVELS   := sad_tile callao_ime
HANDOFF_MODES    := func shift
HANDOFF_DIR      := $(BUILD)/handoff

# Each level's folder and files carry its module's name.
handoff_name      = $($(1)_TOP)

$(foreach level,sad_tile callao_ime,$(eval $(call spef_rules,$(level))))

# Constraints that need nothing but the timer: the level's own, read as
# sign-off reads them on the routed database and its parasitics, with every
# port budget resolved to a number. The clock arrival in those numbers
# differs by corner, so each mode gets a file a corner, as the timing models
# do.
define sdc_rules
$(1)_SDC_DIR   := $$($(1)_DIR)/sdc
$(1)_SDC_FILES := $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(VIEW_CORNERS),$$($(1)_SDC_DIR)/$$($(1)_TOP)_$$(mode)_$$(corner).sdc))

$$($(1)_SDC_DIR)/inputs.stamp: $$($(1)_SPEF_ODB) $$($(1)_SPEF_DIR)/$$($(1)_TOP).spef FORCE
	$$(call content_stamp,$$($(1)_SPEF_ODB) $$($(1)_SPEF_DIR)/$$($(1)_TOP).spef flow/stages/sdc.tcl $$($(1)_SDC) $$($(1)_FLOW),$$($(1)_LAST) $$(TOOL_VERSIONS))

$$($(1)_SDC_DIR)/$$($(1)_TOP)_%.sdc: $$($(1)_SDC_DIR)/inputs.stamp
	@echo "$$* constraints of $(1) from $$($(1)_LAST)"
	@stem=$$*; FLOW_MODE=$$$${stem%_*} FLOW_CORNER=$$$${stem##*_} FLOW_SPEF=$$($(1)_SPEF_DIR)/$$($(1)_TOP).spef \
	  $$(call run_stage,sdc,$$($(1)_TOP),$$(dir $$($(1)_SPEF_ODB)),$$(@D)) > $$(@D)/$$*.log 2>&1 $$(call keep_log,$$(@D)/$$*.log)
	@test -s $$@

sdc-$(1): $$($(1)_SDC_FILES)
.PHONY: sdc-$(1)
endef

$(foreach level,sad_tile callao_ime,$(eval $(call sdc_rules,$(level))))

# $(call handoff_files,LEVEL): layout, abstract, netlist, a timing model a
# corner, parasitics, the constraints of every mode and corner, and the
# list of spare cells
handoff_files = $($(1)_DIR)/final/$($(1)_TOP).gds $($(1)_VIEWS_DIR)/$($(1)_TOP).lef $($(1)_VIEWS_DIR)/$($(1)_TOP).v \
                $(foreach corner,$(VIEW_CORNERS),$($(1)_VIEWS_DIR)/$($(1)_TOP)_$(corner).lib) \
                $($(1)_SPEF_DIR)/$($(1)_TOP).spef $($(1)_SDC_FILES) $(BUILD)/$(1)/spares/$(1)_spares.txt

$(HANDOFF_DIR)/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
	@echo "hand-off views in $(@D)"
	@rm -rf $(@D)
	@$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(@D)/$(call handoff_name,$(level)) && cp $(call handoff_files,$(level)) $(@D)/$(call handoff_name,$(level))/ &&) true
	@{ echo "# MANIFEST.txt : CALLAO-IME hand-off views, written by make handoff"; \
	   echo "# release $(HANDOFF_RELEASE): $(foreach level,$(HANDOFF_LEVELS),$(call handoff_name,$(level)) from $($(level)_DIR))"; \
	   echo "# sha256 of each file, paths relative to this folder"; \
	   cd $(@D) && sha256sum $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(call handoff_name,$(level))/,$(notdir $(call handoff_files,$(level))))); \
	 } > $@.new
	@mv -f $@.new $@
	@cat $@

# With every target secondary, make looks through a missing view to the
# stages behind it and resynthesized the top for no reason. Marking the
# hand-off files as not intermediate keeps it to the views that are missing.
.NOTINTERMEDIATE: $(HANDOFF_DIR)/MANIFEST.txt $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff: $(HANDOFF_DIR)/MANIFEST.txt
.PHONY: handoff

#------------------------------------------------------------------------------
# Read-back of the hand-off folder
#------------------------------------------------------------------------------

# The folder is read as chip integration would: its manifest is checked,
# each level is timed from its netlist, SPEF and constraints alone (the top
# with the tile's timing models and the kit's SRAM view) in a session a mode
# and corner, and each level's LEF is held to its GDS.
STA              ?= sta
READBACK_DIR     ?= $(HANDOFF_DIR)
READBACK_OUT     ?= $(CHECKS)/readback
READBACK_CORNERS := slow typical fast

# $(call readback_timing,DIR,LEVEL,MODE,CORNER,SIGNOFF_RUN): LEVEL is the
# folder and module, SIGNOFF_RUN the sign-off run whose figures it is held to.
readback_timing = READBACK_DIR=$(1) READBACK_LEVEL=$(2) READBACK_MODE=$(3) READBACK_CORNER=$(4) \
                  READBACK_REPORT=$(BUILD)/signoff/$(5)/report.json \
                  $(STA) -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/readback_timing.tcl

# level:run pairs of the hand-off
READBACK_PAIRS   = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_name,$(level)):$(level))
READBACK_NAMES   = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_name,$(level)))

# $(call readback_run,DIR,OUT_DIR) runs every part even where one fails, and
# fails when any part failed or a session ended without a verdict.
readback_run = ( rm -rf $(2); mkdir -p $(2); status=0; \
                 if ! ( cd $(1) && sha256sum --quiet -c MANIFEST.txt ); then \
                   echo "READBACK FAIL manifest: $(1)/MANIFEST.txt does not match the files"; status=1; fi; \
                 for pair in $(READBACK_PAIRS); do for mode in $(HANDOFF_MODES); do for corner in $(READBACK_CORNERS); do \
                   level=$${pair%%:*}; run=$${pair\#\#*:}; log=$(2)/$${level}_$${mode}_$${corner}.log; \
                   $(call readback_timing,$(1),$$level,$$mode,$$corner,$$run) > $$log 2>&1 || status=1; \
                   grep -E '^READBACK (FAIL|NOTE|[a-z_]+ )' $$log; \
                   if ! grep -qE '^READBACK (PASS|FAIL)' $$log; then \
                     tail -5 $$log; echo "READBACK BROKEN $$level $$mode $$corner: no verdict, see $$log"; status=1; fi; \
                 done; done; done; \
                 $(PYTHON) scripts/readback_layout.py $(1) $(READBACK_NAMES) || status=1; \
                 exit $$status )

readback: $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(READBACK_OUT)
	@$(call readback_run,$(READBACK_DIR),$(READBACK_OUT)) 2>&1 | tee $(READBACK_OUT).log

# Planted faults in a copy of the folder, whose other files are links: the
# top's core clock 100 ps shorter in its slow functional constraints, the
# tile's LEF 0.216 um wider, and one signal pin gone from the top's LEF.
READBACK_FAULT := $(CHECKS)/readback_fault

# $(call readback_copy,DIR) links every hand-off file into DIR.
readback_copy = rm -rf $(1) && $(foreach level,$(READBACK_NAMES),mkdir -p $(1)/$(level) && \
                ln -s $(abspath $(HANDOFF_DIR))/$(level)/* $(1)/$(level)/ &&) true

readback-fault: $(HANDOFF_DIR)/MANIFEST.txt
	@$(call readback_copy,$(READBACK_FAULT)/period)
	@rm -f $(READBACK_FAULT)/period/callao_ime/callao_ime_func_slow.sdc
	$(call plant,$(HANDOFF_DIR)/callao_ime/callao_ime_func_slow.sdc,$(READBACK_FAULT)/period/callao_ime/callao_ime_func_slow.sdc,s/^(create_clock -name clk -period) 833\.0000 /$$1 733.0000 /)
	$(call expect_failure,$(call readback_timing,$(READBACK_FAULT)/period,callao_ime,func,slow,$(lastword $(HANDOFF_LEVELS))),$(READBACK_FAULT)/period.log,READBACK FAIL)
	@$(call readback_copy,$(READBACK_FAULT)/size)
	@rm -f $(READBACK_FAULT)/size/sad_tile/sad_tile.lef
	$(call plant,$(HANDOFF_DIR)/sad_tile/sad_tile.lef,$(READBACK_FAULT)/size/sad_tile/sad_tile.lef,s/^(\s*SIZE) ([0-9.]+) BY/"$$1 " . ($$2 + 0.216) . " BY"/e)
	$(call expect_failure,$(PYTHON) scripts/readback_layout.py $(READBACK_FAULT)/size sad_tile,$(READBACK_FAULT)/size.log,LAYOUT FAIL)
	@$(call readback_copy,$(READBACK_FAULT)/pin)
	@rm -f $(READBACK_FAULT)/pin/callao_ime/callao_ime.lef
	$(call plant,$(HANDOFF_DIR)/callao_ime/callao_ime.lef,$(READBACK_FAULT)/pin/callao_ime/callao_ime.lef,BEGIN { undef $$/ } s/\n\s*PIN res_valid\n.*?\n\s*END res_valid\n/\n/s)
	$(call expect_failure,$(PYTHON) scripts/readback_layout.py $(READBACK_FAULT)/pin callao_ime,$(READBACK_FAULT)/pin.log,LAYOUT FAIL)

.PHONY: readback readback-fault
