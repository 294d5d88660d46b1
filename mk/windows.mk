# WINDOWS CASE FROM THE MODEL
# The committed windows case sends a 0x2C right after a 0x2A that fails its CRC, in one burst,
# and its versions file expects that 0x2C's pixels at line 0. A window command lost to its CRC
# now starts the discarding after an error, so the model drops them. Here the model writes the
# case again into WINDOWS_NOW_DIR. Its stimulus must equal the committed one byte for byte, and
# the bench must pass on it. The bench reads tests/cases relative to its working directory.

WINDOWS_NOW_DIR := build/windows_now
WINDOWS_NOW_MODEL := model/blockcode.py model/ddic_model.py model/cases.py

.PHONY: windows-now windows-now-fails

# $(call windows_now_run,BENCH,LOG) runs the case with BENCH (a path from WINDOWS_NOW_DIR) and
# prints the verdict line. The exit status is 0 for a pass.
define windows_now_run
cd $(WINDOWS_NOW_DIR) && \
timeout 600 $(1) +test=windows +period_ns=$(BENCH_PERIOD_NS) > $(2) 2>&1; \
if grep -q '^BENCH PASS' $(2) && ! grep -q 'BENCH FAIL\|%Error' $(2); then verdict=PASS; else verdict=FAIL; fi; \
printf '%-16s %s  %s\n' $(2) $$verdict "$$(grep -m 1 'MISMATCH\|BENCH FAIL\|%Error' $(2))"; \
test $$verdict = PASS
endef

# CASE
$(WINDOWS_NOW_DIR)/cases.log: $(WINDOWS_NOW_MODEL) tests/cases/windows.stim.hex
	rm -rf $(WINDOWS_NOW_DIR)/tests/cases
	mkdir -p $(WINDOWS_NOW_DIR)/tests/cases
	python3 -m model.cases --out $(WINDOWS_NOW_DIR)/tests/cases windows > $@.new
	cmp tests/cases/windows.stim.hex $(WINDOWS_NOW_DIR)/tests/cases/windows.stim.hex
	if cmp -s tests/cases/windows.versions.hex $(WINDOWS_NOW_DIR)/tests/cases/windows.versions.hex; then \
		echo "versions: equal to tests/cases/windows.versions.hex" >> $@.new; \
	else \
		echo "versions: differ from tests/cases/windows.versions.hex" >> $@.new; \
	fi
	mv $@.new $@

# DESIGN
windows-now: $(WINDOWS_NOW_DIR)/cases.log $$(BENCH_DIR)/rtl/ddic_tb
	@cat $<
	@$(call windows_now_run,../bench/rtl/ddic_tb,design.log)

# BAD INPUT
# A copy of pkt in which a window command that fails its CRC starts no discarding takes the
# 0x2C after it, so the case must fail.
$(WINDOWS_NOW_DIR)/altered/src/pkt.sv: rtl/pkt.sv
	mkdir -p $(@D)
	sed "/if (checksum_error) begin/,/end/ s/discard_next = 1'b1;/discard_next = 1'b0;/" $< > $@
	test "$$(diff $< $@ | grep -c '^<')" -eq 1

$(WINDOWS_NOW_DIR)/altered/rtl/ddic_tb: tb/ddic_tb.sv $$(call damaged_sources,$(WINDOWS_NOW_DIR)/altered/src,pkt.sv)
	$(call damaged_bench,$(WINDOWS_NOW_DIR)/altered)

windows-now-fails: $(WINDOWS_NOW_DIR)/cases.log $(WINDOWS_NOW_DIR)/altered/rtl/ddic_tb
	@if $(call windows_now_run,altered/rtl/ddic_tb,altered.log); then \
		echo "windows-now-fails: the case passed on a pkt that keeps the old window"; exit 1; fi
	@echo "windows-now-fails: the case fails on a pkt that keeps the old window"
