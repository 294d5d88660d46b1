# HAND-OFF VIEWS
# The views are written from the final database and GDS in HANDOFF_FROM as they stand. No flow
# stage is named as a prerequisite, so nothing of the flow is rebuilt from here, and a missing
# final.odb or final.gds stops the target before any session starts.
HANDOFF_FROM ?= build/ddic
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 2
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
PYTHON_EXE ?= python3

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_SESSION_VIEWS := $(addprefix $(HANDOFF_DIR)/,ddic.v ddic_phys.v ddic.lef $(HANDOFF_CORNERS:%=ddic_%.spef))
HANDOFF_VIEWS := $(HANDOFF_DIR)/ddic.gds $(HANDOFF_SESSION_VIEWS) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ddic_%.lib) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/ddic_%.sdc)

.PHONY: handoff handoff-fails

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# CONTENT STAMPS
handoff_gds_inputs := $(HANDOFF_FROM)/final.gds scripts/handoff_check.py
handoff_views_inputs := $(HANDOFF_FROM)/final.odb flow/setup.tcl flow/handoff.tcl
handoff_model_inputs := $(handoff_views_inputs) constraints/func.sdc constraints/common.tcl
handoff_sdc_inputs := $(handoff_views_inputs) $(HANDOFF_MODES:%=constraints/%.sdc) constraints/common.tcl

$(HANDOFF_WORK)/%.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_FROM)/final.odb $(HANDOFF_FROM)/final.gds; do \
	  test -f $$file || { echo "handoff: no $$file"; exit 1; }; done
	@sha256sum $(handoff_$*_inputs) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# $(call handoff_run,NAME,ENVIRONMENT) runs one OpenROAD session and records its time.
define handoff_run
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "== handoff $(1)"
	@SECONDS=0; HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(2) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$SECONDS s, exit $$status" | tee -a $(HANDOFF_WORK)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(HANDOFF_WORK)/$(1).log; fi; exit $$status
endef

# VIEWS
# The GDS of the flow already holds the seal ring and the fill. It is copied and then read back,
# so that a GDS without either does not reach the hand-off.
$(HANDOFF_DIR)/ddic.gds: $(HANDOFF_WORK)/gds.sum
	@mkdir -p $(@D)
	@echo "== handoff gds"
	@cp $(HANDOFF_FROM)/final.gds $@.tmp
	@$(PYTHON_EXE) scripts/handoff_check.py gds $@.tmp > $(HANDOFF_WORK)/gds.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/gds.log; rm -f $@.tmp; exit 1; }
	@grep '^gds:\|^FAIL' $(HANDOFF_WORK)/gds.log
	@mv $@.tmp $@

$(HANDOFF_SESSION_VIEWS) &: $(HANDOFF_WORK)/views.sum
	$(call handoff_run,views,HANDOFF_STEP=views)

# One session for each corner, with that corner's Liberty and SPEF only.
$(HANDOFF_DIR)/ddic_%.lib: $(HANDOFF_DIR)/ddic_%.spef $(HANDOFF_WORK)/model.sum
	$(call handoff_run,model_$*,HANDOFF_STEP=model HANDOFF_CORNER=$*)

$(HANDOFF_DIR)/ddic_%.sdc: $(HANDOFF_WORK)/sdc.sum
	$(call handoff_run,sdc_$*,HANDOFF_STEP=sdc HANDOFF_MODE=$*)

# MANIFEST
# Written again on every run, after each view has been checked.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff_check.py FORCE
	@$(PYTHON_EXE) scripts/handoff_check.py views $(HANDOFF_DIR) --source $(HANDOFF_FROM) \
	  --manifest $@ --work $(HANDOFF_WORK)

# BAD INPUTS
# Each must fail: a source folder without final.gds stops the target before any session; in a
# hand-off folder, an empty Liberty and a func SDC with a driving cell on core_clk fail the view
# check; a copy of the GDS without the shapes of its outer 60 um and without fill fails the GDS
# check on the EdgeSeal, each seal ring layer and each fill layer.
HANDOFF_FAILS := $(HANDOFF_WORK)/fails

handoff-fails: $(HANDOFF_DIR)/MANIFEST.txt
	@rm -rf $(HANDOFF_FAILS)
	@mkdir -p $(HANDOFF_FAILS)/source $(HANDOFF_FAILS)/views
	@ln -s $(abspath $(HANDOFF_FROM)/final.odb) $(HANDOFF_FAILS)/source/final.odb
	@if $(MAKE) --no-print-directory -j1 handoff HANDOFF_FROM=$(HANDOFF_FAILS)/source \
	  HANDOFF_DIR=$(HANDOFF_FAILS)/out HANDOFF_WORK=$(HANDOFF_FAILS)/work > $(HANDOFF_FAILS)/source.log 2>&1; then \
	  echo "handoff passed a source folder without final.gds"; exit 1; fi
	@grep '^handoff: no $(HANDOFF_FAILS)/source/final.gds$$' $(HANDOFF_FAILS)/source.log
	@if ls $(HANDOFF_FAILS)/work/*.log > /dev/null 2>&1; then echo "a session ran without final.gds"; exit 1; fi

	@for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_FAILS)/views/$$view; done
	@rm $(HANDOFF_FAILS)/views/ddic_typ.lib $(HANDOFF_FAILS)/views/ddic_func.sdc
	@touch $(HANDOFF_FAILS)/views/ddic_typ.lib
	@{ cat $(HANDOFF_DIR)/ddic_func.sdc; echo 'set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {core_clk}]'; } \
	  > $(HANDOFF_FAILS)/views/ddic_func.sdc
	@if $(PYTHON_EXE) scripts/handoff_check.py views $(HANDOFF_FAILS)/views --source $(HANDOFF_FROM) \
	  --manifest $(HANDOFF_FAILS)/views/MANIFEST.txt --work $(HANDOFF_FAILS)/work > $(HANDOFF_FAILS)/views.log 2>&1; then \
	  echo "the view check passed an empty Liberty and a driven clock port"; exit 1; fi
	@grep '^FAIL ddic_typ.lib: empty$$' $(HANDOFF_FAILS)/views.log
	@grep '^FAIL ddic_func.sdc: driving cell on clock port core_clk$$' $(HANDOFF_FAILS)/views.log
	@test ! -e $(HANDOFF_FAILS)/views/MANIFEST.txt

	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.cell("ddic"); inner = top.bbox().enlarged(-60000); \
	  [layout.clear_layer(index) for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]; \
	  ring = [(index, shape) for index in layout.layer_indexes() if layout.get_info(index).layer != 189 \
	    for shape in top.shapes(index).each() if not shape.bbox().overlaps(inner)]; \
	  [top.shapes(index).erase(shape) for index, shape in ring]; \
	  layout.write(sys.argv[2])' $(HANDOFF_DIR)/ddic.gds $(HANDOFF_FAILS)/altered.gds
	@if $(PYTHON_EXE) scripts/handoff_check.py gds $(HANDOFF_FAILS)/altered.gds > $(HANDOFF_FAILS)/gds.log 2>&1; then \
	  echo "the GDS check passed a GDS without seal ring and fill"; exit 1; fi
	@grep '^FAIL seal ring: no EdgeSeal' $(HANDOFF_FAILS)/gds.log
	@test $$(grep -c '^FAIL seal ring: nothing on' $(HANDOFF_FAILS)/gds.log) -eq 8 \
	  || { echo "the GDS check missed a seal ring layer"; exit 1; }
	@test $$(grep -c '^FAIL fill: nothing on' $(HANDOFF_FAILS)/gds.log) -eq 9 \
	  || { echo "the GDS check missed a fill layer"; exit 1; }
	@echo "handoff-fails: every bad input fails"
