# FINAL GDS
# The Makefile reads this file before it sets BUILD_DIR, which the target below needs.
BUILD_DIR ?= build/ddic
PYTHON_EXE ?= python3
GDS_WORK := build/gds

.PHONY: gds gds-fails

gds: $(BUILD_DIR)/final.gds

# Stream, cell views, seal ring and fill in one run, with 4 fill workers. The script fails on a
# master without LEF or GDS, and then leaves no GDS.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/gds.py
	$(call run_stage,gds,GDS_THREADS=4 $(PYTHON_EXE) flow/gds.py $< $@ --work $(GDS_WORK))

# The check must also fail: one pad of a copy of the DEF is given a master that no LEF defines.
gds-fails: $(BUILD_DIR)/final.def
	@mkdir -p $(GDS_WORK)/fails
	@awk '/^COMPONENTS/ {inside = 1} \
	  inside && !done && sub(/sg13g2_IOPadIn/, "sg13g2_IOPadMissing") {done = 1} {print}' \
	  $< > $(GDS_WORK)/fails/altered.def
	@grep -q sg13g2_IOPadMissing $(GDS_WORK)/fails/altered.def
	@if GDS_THREADS=4 $(PYTHON_EXE) flow/gds.py $(GDS_WORK)/fails/altered.def $(GDS_WORK)/fails/altered.gds \
	  --work $(GDS_WORK)/fails > $(GDS_WORK)/fails/gds.log 2>&1; then \
	  echo "gds.py passed a DEF with an unknown master"; exit 1; fi
	@grep 'ERROR: master sg13g2_IOPadMissing is not in any LEF' $(GDS_WORK)/fails/gds.log
