# POWER AND IR DROP
# Both read the database that the gate-level netlist was written from, so that the activity
# names its pins.

POWER_DIR := build/power/$(GATESIM_FROM)
POWER_DB := build/ddic/$(GATESIM_FROM).odb
POWER_SPEF ?=
POWER_WORKLOADS := full_load partial_load idle
POWER_OPENROAD := openroad -no_init -no_splash -exit -threads $(GATESIM_THREADS)
POWER_SCRIPTS := scripts/power_setup.tcl flow/setup.tcl constraints/func.sdc constraints/common.tcl
POWER_SRAM_LIBS := $(foreach master,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)

.PHONY: power-workloads power-workloads-fails ir-bist ir-bist-fails power-database

power-database:
	@if [ "$(GATESIM_FROM)" = synth ]; then echo "power needs a placed database, not GATESIM_FROM=synth"; exit 1; fi
	@test -f $(POWER_DB) || { echo "no $(POWER_DB)"; exit 1; }

# $(call power_run,SCRIPT,FOLDER,LOG,ENVIRONMENT) runs one OpenROAD session and records its time.
define power_run
mkdir -p $(2); SECONDS=0; POWER_DB=$(POWER_DB) POWER_DIR=$(2) POWER_SPEF=$(POWER_SPEF) $(4) \
	$(POWER_OPENROAD) $(1) > $(3) 2>&1; status=$$?; \
	echo "$(notdir $(3)): $$SECONDS s, exit $$status" | tee -a $(2)/times.txt; test $$status -eq 0
endef

# WORKLOADS
power-workloads: power-database $(POWER_WORKLOADS:%=$(GATESIM_DIR)/%.saif) scripts/power.tcl $(POWER_SCRIPTS) \
		scripts/sram_access_power.py
	@$(call power_run,scripts/power.tcl,$(POWER_DIR),$(POWER_DIR)/power.log,\
		POWER_WORKLOADS="$(foreach run,$(POWER_WORKLOADS),$(run)=$(GATESIM_DIR)/$(run).saif)") \
		|| { tail -n 20 $(POWER_DIR)/power.log; exit 1; }
	@python3 scripts/sram_access_power.py --liberty $(POWER_SRAM_LIBS) --netlist $(GATESIM_DIR)/ddic.v \
		$(foreach run,$(POWER_WORKLOADS),$(run)=$(GATESIM_DIR)/$(run).saif) > $(POWER_DIR)/sram_access.txt
	@cat $(POWER_DIR)/summary.txt $(POWER_DIR)/sram_access.txt > build/power/summary.txt
	@cat build/power/summary.txt

# The full-load activity given as idle must break the idle budget, and only that one.
power-workloads-fails: power-database $(POWER_WORKLOADS:%=$(GATESIM_DIR)/%.saif) scripts/power.tcl $(POWER_SCRIPTS)
	@if $(call power_run,scripts/power.tcl,$(POWER_DIR)/altered,$(POWER_DIR)/altered/power.log,\
		POWER_WORKLOADS="full_load=$(GATESIM_DIR)/full_load.saif partial_load=$(GATESIM_DIR)/partial_load.saif idle=$(GATESIM_DIR)/full_load.saif"); then \
		echo "power passed full-load activity as idle"; exit 1; fi
	@grep '^idle .* FAIL$$' $(POWER_DIR)/altered/summary.txt
	@grep '^partial_load .* PASS$$' $(POWER_DIR)/altered/summary.txt

# IR DROP
ir-bist: power-database $(GATESIM_DIR)/bist.saif $(GATESIM_DIR)/full_load.saif scripts/ir_bist.tcl $(POWER_SCRIPTS)
	@$(call power_run,scripts/ir_bist.tcl,$(POWER_DIR)/ir,$(POWER_DIR)/ir/ir.log,\
		IR_WORKLOADS="bist=$(GATESIM_DIR)/bist.saif full_load=$(GATESIM_DIR)/full_load.saif full_load_x1.25=$(GATESIM_DIR)/full_load.saif=1.25") \
		|| { tail -n 20 $(POWER_DIR)/ir/ir.log; exit 1; }
	@cp $(POWER_DIR)/ir/ir_summary.txt build/power/ir_summary.txt
	@cat build/power/ir_summary.txt

# The bist activity with every toggle count multiplied by 40 must break the limit.
$(POWER_DIR)/ir/altered/bist.saif: $(GATESIM_DIR)/bist.saif
	@mkdir -p $(@D)
	python3 -c 'import re, sys; sys.stdout.write(re.sub(r"\(TC (\d+)\)", lambda m: "(TC %d)" % (40 * int(m.group(1))), open(sys.argv[1]).read()))' $< > $@

ir-bist-fails: power-database $(POWER_DIR)/ir/altered/bist.saif scripts/ir_bist.tcl $(POWER_SCRIPTS)
	@if $(call power_run,scripts/ir_bist.tcl,$(POWER_DIR)/ir/altered,$(POWER_DIR)/ir/altered/ir.log,\
		IR_WORKLOADS="bist=$(POWER_DIR)/ir/altered/bist.saif"); then \
		echo "ir_bist passed forty times the bist activity"; exit 1; fi
	@grep '^bist .* FAIL$$' $(POWER_DIR)/ir/altered/ir_summary.txt
