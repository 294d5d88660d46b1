# WORST PATHS
# The worst setup and hold path of each mode at the slow and the fast corner, on the parasitics
# of a routed database as it stands; no flow stage is rebuilt from here. The Makefile sets
# BUILD_DIR after reading this file, so only a BUILD_DIR from the command line is seen here.
PATHS_FROM ?= final
PATHS_BUILD ?= $(or $(BUILD_DIR),build/ddic)
PATHS_DB := $(PATHS_BUILD)/$(PATHS_FROM).odb
PATHS_DIR := build/paths/$(PATHS_FROM)
PATHS_MODES := func shift bist
PATHS_CORNERS := slow fast
PATHS_OPENROAD := openroad -no_init -no_splash -exit -threads 4
PATHS_REPORTS := $(foreach mode,$(PATHS_MODES),$(PATHS_CORNERS:%=$(PATHS_DIR)/$(mode)_%.rpt))

.PHONY: worst-paths worst-paths-fails

worst-paths: $(PATHS_DIR)/worst_paths.txt
	@cat $(PATHS_DIR)/worst_paths_short.txt

# CONTENT STAMPS
paths_extract_inputs := $(PATHS_DB) flow/setup.tcl scripts/worst_paths.tcl
paths_time_inputs := $(paths_extract_inputs) $(PATHS_MODES:%=constraints/%.sdc) constraints/common.tcl

$(PATHS_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@test -f $(PATHS_DB) || { echo "worst-paths: no $(PATHS_DB)"; exit 1; }
	@sha256sum $(paths_$*_inputs) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# $(call paths_run,NAME,ENVIRONMENT) runs one OpenROAD session and records its time.
define paths_run
	@echo "== worst paths $(1)"
	@SECONDS=0; PATHS_DB=$(PATHS_DB) PATHS_DIR=$(PATHS_DIR) $(2) $(PATHS_OPENROAD) scripts/worst_paths.tcl \
	  > $(PATHS_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$SECONDS s, exit $$status" | tee -a $(PATHS_DIR)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(PATHS_DIR)/$(1).log; fi; exit $$status
endef

# SESSIONS
# One extraction, then one session for each mode and corner with only that corner's views
# loaded: with both corners in one session the generated pix_clk takes a latency that mixes them.
$(PATHS_CORNERS:%=$(PATHS_DIR)/ddic_%.spef) &: $(PATHS_DIR)/extract.sum
	$(call paths_run,extract,PATHS_STEP=extract)

$(PATHS_DIR)/%_slow.rpt $(PATHS_DIR)/%_slow.summary: $(PATHS_DIR)/ddic_slow.spef $(PATHS_DIR)/time.sum
	$(call paths_run,$*_slow,PATHS_STEP=time PATHS_MODE=$* PATHS_CORNER=slow)

$(PATHS_DIR)/%_fast.rpt $(PATHS_DIR)/%_fast.summary: $(PATHS_DIR)/ddic_fast.spef $(PATHS_DIR)/time.sum
	$(call paths_run,$*_fast,PATHS_STEP=time PATHS_MODE=$* PATHS_CORNER=fast)

$(PATHS_DIR)/worst_paths.txt $(PATHS_DIR)/worst_paths_short.txt &: $(PATHS_REPORTS)
	$(call paths_run,collect,PATHS_STEP=collect)

# BAD INPUT
# The placed database has no routed wires and must be refused before any extraction.
PATHS_FAILS_DIR := build/paths/place

worst-paths-fails:
	@mkdir -p $(PATHS_FAILS_DIR)
	@rm -f $(PATHS_FAILS_DIR)/extract.log $(PATHS_FAILS_DIR)/*.spef
	@if $(MAKE) --no-print-directory worst-paths PATHS_FROM=place PATHS_BUILD=$(PATHS_BUILD) \
	  > $(PATHS_FAILS_DIR)/make.log 2>&1; then \
	  echo "worst_paths passed a database without routing"; exit 1; fi
	@grep 'worst_paths: $(PATHS_BUILD)/place.odb has no routed wires' $(PATHS_FAILS_DIR)/extract.log
	@if ls $(PATHS_FAILS_DIR)/*.spef > /dev/null 2>&1; then echo "a SPEF was written without routing"; exit 1; fi
	@echo "worst-paths-fails: the unrouted database fails"
