#==============================================================================
# scan_in.mk : scan-in independence proof of both levels
#==============================================================================
# Included by the top Makefile after scripts/checks.mk, whose expect_failure
# and plant_by it uses.

SCAN_IN_LEVELS  := sad_tile callao_ime
SCAN_IN_WALL_S  ?= 600

# The routed netlist of a level. SCAN_IN_NETLIST overrides it.
scan_in_netlist = $(or $(SCAN_IN_NETLIST),$(BUILD)/$(1)/final/final.v)

# $(call scan_in_run,LEVEL,NETLIST,DIR)
scan_in_run     = THREADS=$(CHECK_THREADS) SCAN_IN_WALL_S=$(SCAN_IN_WALL_S) $(call run_scan_in,$(1),$(2),$(3))

#------------------------------------------------------------------------------
# Proof and planted fault of one level
#------------------------------------------------------------------------------

# The top reads the tile's slow timing view as the tile's box. The fault ties
# SE of the first chain head high in a copy of the netlist: a flop further
# down a chain would take SI from its neighbour's Q, which the proof does not
# see as scan_in.
define scan_in_rules
check-scan-in-$(1):
	@mkdir -p $(CHECKS)
	@$$(call scan_in_run,$(1),$$(call scan_in_netlist,$(1)),$(CHECKS)/scan_in_$(1)) 2>&1 | tee $(CHECKS)/scan_in_$(1).log

check-scan-in-$(1)-fault:
	@rm -rf $(CHECKS)/scan_in_fault_$(1)
	$$(call plant_by,$$(call scan_in_netlist,$(1)),$(CHECKS)/scan_in_fault_$(1)/netlist.v,python3 scripts/scan_in_proof.py plant)
	$$(call expect_failure,$$(call scan_in_run,$(1),$(CHECKS)/scan_in_fault_$(1)/netlist.v,$(CHECKS)/scan_in_fault_$(1)),$(CHECKS)/scan_in_fault_$(1).log,SCAN-IN FAIL)

.PHONY: check-scan-in-$(1) check-scan-in-$(1)-fault
endef

$(foreach level,$(SCAN_IN_LEVELS),$(eval $(call scan_in_rules,$(level))))

#------------------------------------------------------------------------------
# Both levels
#------------------------------------------------------------------------------

check-scan-in: $(foreach level,$(SCAN_IN_LEVELS),check-scan-in-$(level))

check-scan-in-fault: $(foreach level,$(SCAN_IN_LEVELS),check-scan-in-$(level)-fault)

.PHONY: check-scan-in check-scan-in-fault
