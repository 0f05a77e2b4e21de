#==============================================================================
# checks_eco1.mk : own checks of the release 1.1 ECO
#==============================================================================
# Included by the top Makefile after checks.mk, whose settings and fault
# macros it uses.

#------------------------------------------------------------------------------
# Result counter width and wrap
#------------------------------------------------------------------------------

# No bench case reaches bit 9 of RESULTS, so the counter is simulated alone
# through more than 2^16 transfers.
COUNT_RTL      := eco/rtl/ime_result_count.sv
COUNT_SRC      := eco/tests/result_count_harness.sv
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

check-faults: check-result-count-fault
