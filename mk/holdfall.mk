# HOLD SLACK FALL
# How far the route moved hold slack from the global-route stage, by unit, on one build
# (FALL_BUILD) whose ECO has run: the measurement behind the unit margins of HOLD MARGINS in
# flow/session.tcl. No flow stage is rebuilt from here.
FALL_BUILD ?= build/ddic
FALL_DIR := build/holdfall
FALL_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: hold-fall hold-fall-fails

# $(call fall_run,STAGE,BUILD,FOLDER) writes FOLDER/STAGE.txt.
define fall_run
FALL_BUILD=$(2) FALL_STAGE=$(1) FALL_OUT=$(3)/$(1).txt $(FALL_OPENROAD) scripts/hold_fall.tcl \
	> $(3)/$(1).log 2>&1 || { tail -n 20 $(3)/$(1).log; exit 1; }
endef

hold-fall: scripts/hold_fall.tcl scripts/hold_fall.py flow/setup.tcl flow/session.tcl
	@mkdir -p $(FALL_DIR)
	@test -f $(FALL_BUILD)/grt.odb -a -f $(FALL_BUILD)/route.odb || { echo "hold-fall: no grt.odb or route.odb in $(FALL_BUILD)"; exit 1; }
	@( $(call fall_run,grt,$(FALL_BUILD),$(FALL_DIR)) ) & first=$$!; \
	  ( $(call fall_run,route,$(FALL_BUILD),$(FALL_DIR)) ) & second=$$!; \
	  wait $$first; one=$$?; wait $$second; two=$$?; test $$one -eq 0 -a $$two -eq 0
	python3 scripts/hold_fall.py --grt $(FALL_DIR)/grt.txt --route $(FALL_DIR)/route.txt --out $(FALL_DIR)/hold_fall.txt

# BAD INPUT
# A route list that shares no pin with the global-route list must stop the table.
hold-fall-fails:
	@mkdir -p $(FALL_DIR)/fails
	@printf 'u_core.u_enc.a_reg/D 0.3\n' > $(FALL_DIR)/fails/grt.txt
	@printf 'u_core.u_enc.b_reg/D 0.1\n' > $(FALL_DIR)/fails/route.txt
	@if python3 scripts/hold_fall.py --grt $(FALL_DIR)/fails/grt.txt --route $(FALL_DIR)/fails/route.txt \
	  --out $(FALL_DIR)/fails/table.txt; then echo "hold-fall passed disjoint lists"; exit 1; fi
	@echo "hold-fall-fails: disjoint lists refused"
