SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.DEFAULT_GOAL := place

-include mk/*.mk

BUILD_DIR := build/ddic
THREADS := 12
MODES := func shift bist
RTL_SOURCES ?= rtl/ddic_pkg.sv $(filter-out rtl/ddic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export BUILD_DIR RTL_SOURCES

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# $(call run_stage,NAME,COMMAND) logs to $(BUILD_DIR)/NAME.log and records the run time.
define run_stage
	@mkdir -p $(BUILD_DIR)
	@echo "== $(1)"
	@SECONDS=0; ( $(2) ) > $(BUILD_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$SECONDS s, exit $$status" | tee -a $(BUILD_DIR)/stage_times.txt; \
	  if [ $$status -ne 0 ]; then tail -40 $(BUILD_DIR)/$(1).log; fi; exit $$status
endef

.PHONY: synth floorplan scan pdn place cts grt route eco eco_fix final check check-fails ci-flow flow-clean FORCE

synth: $(BUILD_DIR)/synth.odb
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place_timing.rpt
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
eco_fix: $(BUILD_DIR)/eco_fix.odb
final: $(BUILD_DIR)/final.odb
ci-flow: place check check-fails

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds the
# inputs' hashes and is rewritten only when they differ. The scratch copy is named by the shell's
# process, so that two makes reading one stamp at once don't write into each other's copy.
synth_inputs := $(RTL_SOURCES) flow/setup.tcl flow/synth.tcl flow/netlist.tcl
floorplan_inputs := $(BUILD_DIR)/synth.odb flow/setup.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl
scan_inputs := $(BUILD_DIR)/floorplan.odb flow/setup.tcl flow/scan.tcl
pdn_inputs := $(BUILD_DIR)/scan.odb flow/setup.tcl flow/pdn.tcl
place_inputs := $(BUILD_DIR)/pdn.odb flow/setup.tcl flow/place.tcl flow/chains.tcl constraints/func.sdc constraints/common.tcl
cts_inputs := $(BUILD_DIR)/place.odb flow/setup.tcl flow/session.tcl flow/cts.tcl flow/balance.tcl constraints/func.sdc constraints/common.tcl
grt_inputs := $(BUILD_DIR)/cts.odb flow/setup.tcl flow/session.tcl flow/grt.tcl constraints/func.sdc constraints/common.tcl
route_inputs := $(BUILD_DIR)/grt.odb flow/setup.tcl flow/route.tcl
eco_inputs := $(BUILD_DIR)/route.odb flow/setup.tcl flow/session.tcl flow/eco.tcl constraints/func.sdc constraints/common.tcl
eco_fix_inputs := $(BUILD_DIR)/eco.odb flow/setup.tcl flow/session.tcl flow/eco_fix.tcl constraints/func.sdc \
	constraints/common.tcl
final_inputs := $(BUILD_DIR)/eco_fix.odb flow/setup.tcl flow/final.tcl
timing_inputs := $(BUILD_DIR)/place.odb flow/setup.tcl flow/timing.tcl $(MODES:%=constraints/%.sdc) constraints/common.tcl

$(BUILD_DIR)/%.sum: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.$$$$$$$$.new; \
	  if cmp -s $@.$$$$$$$$.new $@; then rm $@.$$$$$$$$.new; else mv $@.$$$$$$$$.new $@; fi

# STAGES
$(BUILD_DIR)/synth.odb: $(BUILD_DIR)/synth.sum
	$(call run_stage,synth,yosys -c flow/synth.tcl && $(OPENROAD) flow/netlist.tcl)
	@cat $(BUILD_DIR)/synth_stat.txt | head -20

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sum
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.sum
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.sum
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sum
	$(call run_stage,place,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sum
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# Global routing may end with overflow so that its report can be read; the stage then fails.
$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.sum
	$(call run_stage,grt,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/grt.tcl)
	@overflow=$$(awk '/^Total/ {value = $$NF} END {print value}' $(BUILD_DIR)/grt.log); \
	  echo "global route overflow: $$overflow"; \
	  if [ "$$overflow" != "0" ]; then mv $@ $(BUILD_DIR)/grt_overflow.odb; exit 1; fi

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sum
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# The ECO on the routed design: clock fanout, the link port registers' clock, SRAM output loads,
# electrical limits, setup and hold at three corners on extracted wires, a new route and a second
# antenna round.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sum
	$(call run_stage,eco,ECO_PHASE=edit $(OPENROAD) flow/eco.tcl && ECO_PHASE=route $(OPENROAD) flow/eco.tcl)

# The last setup and hold misses of the ECO's route, mended with the other wires kept. The final
# views are written from its database.
$(BUILD_DIR)/eco_fix.odb: $(BUILD_DIR)/eco_fix.sum
	$(call run_stage,eco_fix,$(OPENROAD) flow/eco_fix.tcl)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def &: $(BUILD_DIR)/final.sum
	$(call run_stage,final,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl)

$(BUILD_DIR)/place_timing_%.rpt: $(BUILD_DIR)/timing.sum
	$(call run_stage,timing_$*,MODE=$* $(OPENROAD) flow/timing.tcl)

$(BUILD_DIR)/place_timing.rpt: $(MODES:%=$(BUILD_DIR)/place_timing_%.rpt)
	@cat $^ > $@
	@grep -h '^worst\|^unconstrained\|^unmatched' $^

# FLOORPLAN CHECK
check: $(BUILD_DIR)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must also fail: bank 4 is turned to MX in a copy, so that its pins face away from
# its channel.
check-fails: $(BUILD_DIR)/place.odb
	@mkdir -p build/flow
	$(OPENROAD) <(printf '%s\n' \
	  'read_db $(BUILD_DIR)/place.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] isBlock] && [string match *u_slice4*u_bank* [$$inst getName]]} { $$inst setPlacementStatus PLACED; $$inst setOrient MX }' \
	  '}' \
	  'write_db build/flow/altered.odb') > build/flow/altered.log 2>&1
	@if CHECK_DB=build/flow/altered.odb $(OPENROAD) scripts/check_floorplan.tcl > build/flow/check_fails.log 2>&1; then \
	  echo "check_floorplan passed an altered floorplan"; exit 1; fi
	@grep 'FAIL .*u_slice4.* is MX' build/flow/check_fails.log

flow-clean:
	rm -rf $(BUILD_DIR)
