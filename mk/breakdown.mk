# POWER BREAKDOWN
# The activity files are checked in the recipe, not named as prerequisites, so that a saved
# layout with its SAIFs can be broken down without make trying to rerun the simulations.

BREAKDOWN_SAIFS = $(POWER_WORKLOADS:%=$(GATESIM_DIR)/%.saif)

.PHONY: power-breakdown power-breakdown-fails

power-breakdown: power-database scripts/power_breakdown.tcl $$(POWER_SCRIPTS)
	@for saif in $(BREAKDOWN_SAIFS); do test -f $$saif || { echo "no $$saif"; exit 1; }; done
	@$(call power_run,scripts/power_breakdown.tcl,$(POWER_DIR),$(POWER_DIR)/breakdown.log,\
		POWER_WORKLOADS="$(foreach run,$(POWER_WORKLOADS),$(run)=$(GATESIM_DIR)/$(run).saif)") \
		|| { tail -n 20 $(POWER_DIR)/breakdown.log; exit 1; }
	@cat $(POWER_DIR)/breakdown.txt

# Leaving the flops out of the sums must break the comparison with report_power.
power-breakdown-fails: power-database scripts/power_breakdown.tcl $$(POWER_SCRIPTS)
	@test -f $(GATESIM_DIR)/idle.saif || { echo "no $(GATESIM_DIR)/idle.saif"; exit 1; }
	@if $(call power_run,scripts/power_breakdown.tcl,$(POWER_DIR)/altered,$(POWER_DIR)/altered/breakdown.log,\
		POWER_WORKLOADS="idle=$(GATESIM_DIR)/idle.saif" BREAKDOWN_OMIT=flop); then \
		echo "power breakdown passed without its flops"; exit 1; fi
	@grep 'classified cells sum to' $(POWER_DIR)/altered/breakdown.log
