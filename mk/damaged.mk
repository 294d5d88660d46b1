# DAMAGED HEADERS
# Top-level bench cases of uncorrectable packet headers, written by model/damaged_cases.py. The
# bench reads tests/cases relative to its working directory, so every run starts in DAMAGED_DIR.
# Prerequisites that name bench.mk variables use the second expansion, so that the order in
# which the Makefile reads mk/*.mk does not matter.

DAMAGED_DIR := build/damaged
DAMAGED_MODEL := model/blockcode.py model/ddic_model.py model/cases.py model/damaged_cases.py
# Release 1.2, whose pkt does not discard after an uncorrectable header
DAMAGED_BEFORE := cfc6c73
# Release 1.3, whose pkt discards until the next 0x2C or accepted window command
DAMAGED_RELEASE := ce7ccb2
# Release 1.5, whose pkt starts no discarding after a window command lost on the link
DAMAGED_LOST := d11ccad
# Release 1.6, whose pkt starts it only after a 0x2A or 0x2B read as such
DAMAGED_CUT := 312a772
# The cases of a damaged command byte or of a burst cut elsewhere than inside a window command
DAMAGED_CUT_CASES := command_columns_narrow_window command_columns_second_pages cut_null_narrow_window \
	cut_columns_header command_columns_pending_line cut_pixels_pending_line cut_upper_line_then_continue \
	cut_lower_line_then_continue

.PHONY: damaged-cases damaged-headers damaged-headers-before damaged-headers-release damaged-headers-lost \
	damaged-headers-cut damaged-headers-fails

# $(call damaged_sources,FOLDER,FILES) is the bench RTL with FILES taken from FOLDER.
damaged_sources = $(foreach file,$(BENCH_RTL),$(if $(filter $(2),$(notdir $(file))),$(1)/$(notdir $(file)),$(file)))

# $(call damaged_bench,FOLDER) builds FOLDER/rtl/ddic_tb from tb/ddic_tb.sv and the RTL in $^.
define damaged_bench
mkdir -p $(1)/rtl
verilator $(BENCH_FLAGS) -Mdir $(1)/rtl -o ddic_tb $^ $(BENCH_KIT) > $(1)/rtl/build.log 2>&1 \
	|| (tail -n 40 $(1)/rtl/build.log; exit 1)
endef

# $(call damaged_run,BENCH,FOLDER) runs every case with BENCH, both paths from DAMAGED_DIR, and
# keeps the logs and the table results.txt in FOLDER. It fails if a case did not pass.
define damaged_run
cd $(DAMAGED_DIR) && mkdir -p $(2) && \
for stimulus in tests/cases/*.stim.hex; do \
	name=$$(basename $$stimulus .stim.hex); \
	start=$$(date +%s.%N); \
	timeout 600 $(1) +test=$$name +period_ns=$(BENCH_PERIOD_NS) > $(2)/$$name.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if grep -q '^BENCH PASS' $(2)/$$name.log && ! grep -q 'BENCH FAIL\|%Error' $(2)/$$name.log; then \
		verdict=PASS; \
	else \
		verdict=FAIL; \
	fi; \
	printf '%-34s %s %5.1f s  OVF %-3s %s\n' $$name $$verdict $$seconds \
		"$$(sed -n 's/^FIGURE fifo_overflows //p' $(2)/$$name.log)" \
		"$$(grep -m 1 'MISMATCH\|BENCH FAIL\|%Error' $(2)/$$name.log)"; \
done > $(2)/results.txt; \
cat $(2)/results.txt; \
! awk '$$2 != "PASS" { failed = 1 } END { exit !failed }' $(2)/results.txt
endef

# CASES
$(DAMAGED_DIR)/cases.log: $(DAMAGED_MODEL)
	rm -rf $(DAMAGED_DIR)/tests/cases
	mkdir -p $(DAMAGED_DIR)/tests/cases
	python3 -m model.damaged_cases --out $(DAMAGED_DIR)/tests/cases > $@.new
	mv $@.new $@

damaged-cases: $(DAMAGED_DIR)/cases.log

# DESIGN
damaged-headers: $(DAMAGED_DIR)/cases.log $$(BENCH_DIR)/rtl/ddic_tb
	@$(call damaged_run,../bench/rtl/ddic_tb,logs)

# RELEASE 1.2
# pkt of release 1.2, with the rest of the RTL as it is now (only pkt differs). The git history
# is needed here, so the table is a record and no check depends on it.
$(DAMAGED_DIR)/before/src/%.sv:
	mkdir -p $(@D)
	git show $(DAMAGED_BEFORE):rtl/$*.sv > $@

$(DAMAGED_DIR)/before/rtl/ddic_tb: tb/ddic_tb.sv $$(call damaged_sources,$(DAMAGED_DIR)/before/src,pkt.sv)
	$(call damaged_bench,$(DAMAGED_DIR)/before)

damaged-headers-before: $(DAMAGED_DIR)/cases.log $(DAMAGED_DIR)/before/rtl/ddic_tb
	@$(call damaged_run,before/rtl/ddic_tb,before) || true

# RELEASE 1.3
# pkt of release 1.3, with the rest of the RTL as it is now (only pkt differs). The cases of a
# damaged 0x2A after a narrow window or a pending upper line must fail here, so the target fails
# if one of them passes. The table is kept as a record.
$(DAMAGED_DIR)/release/src/%.sv:
	mkdir -p $(@D)
	git show $(DAMAGED_RELEASE):rtl/$*.sv > $@

$(DAMAGED_DIR)/release/rtl/ddic_tb: tb/ddic_tb.sv $$(call damaged_sources,$(DAMAGED_DIR)/release/src,pkt.sv)
	$(call damaged_bench,$(DAMAGED_DIR)/release)

damaged-headers-release: $(DAMAGED_DIR)/cases.log $(DAMAGED_DIR)/release/rtl/ddic_tb
	@$(call damaged_run,release/rtl/ddic_tb,release) || true
	@awk '$$1 ~ /^(narrow_window|pending_line)_/ { cases++; if ($$2 == "PASS") { passed++; print $$1 " passes" } } \
		END { printf "damaged-headers-release: %d of %d window command cases pass with the pkt of %s\n", \
			passed, cases, "$(DAMAGED_RELEASE)"; exit !(cases > 0 && passed == 0) }' \
		$(DAMAGED_DIR)/release/results.txt

# RELEASE 1.5
# pkt of release 1.5, with the rest of the RTL as it is now (only pkt differs). The cases of a
# window command lost to its CRC or cut short must fail here, so the target fails if one of
# them passes. The table is kept as a record.
$(DAMAGED_DIR)/lost/src/%.sv:
	mkdir -p $(@D)
	git show $(DAMAGED_LOST):rtl/$*.sv > $@

$(DAMAGED_DIR)/lost/rtl/ddic_tb: tb/ddic_tb.sv $$(call damaged_sources,$(DAMAGED_DIR)/lost/src,pkt.sv)
	$(call damaged_bench,$(DAMAGED_DIR)/lost)

damaged-headers-lost: $(DAMAGED_DIR)/cases.log $(DAMAGED_DIR)/lost/rtl/ddic_tb
	@$(call damaged_run,lost/rtl/ddic_tb,lost) || true
	@awk '$$1 ~ /^(crc|cut)_/ { cases++; if ($$2 == "PASS") { passed++; print $$1 " passes" } } \
		END { printf "damaged-headers-lost: %d of %d lost window command cases pass with the pkt of %s\n", \
			passed, cases, "$(DAMAGED_LOST)"; exit !(cases > 0 && passed == 0) }' \
		$(DAMAGED_DIR)/lost/results.txt

# RELEASE 1.6
# pkt of release 1.6, with the rest of the RTL as it is now (only pkt differs). The cases of a
# damaged command byte or a burst cut outside a window command must fail here, so the target
# fails if one of them passes. The table is kept as a record.
$(DAMAGED_DIR)/cut/src/%.sv:
	mkdir -p $(@D)
	git show $(DAMAGED_CUT):rtl/$*.sv > $@

$(DAMAGED_DIR)/cut/rtl/ddic_tb: tb/ddic_tb.sv $$(call damaged_sources,$(DAMAGED_DIR)/cut/src,pkt.sv)
	$(call damaged_bench,$(DAMAGED_DIR)/cut)

damaged-headers-cut: $(DAMAGED_DIR)/cases.log $(DAMAGED_DIR)/cut/rtl/ddic_tb
	@$(call damaged_run,cut/rtl/ddic_tb,cut) || true
	@awk -v names="$(DAMAGED_CUT_CASES)" 'BEGIN { split(names, list, " "); for (i in list) wanted[list[i]] = 1 } \
		$$1 in wanted { cases++; if ($$2 == "PASS") { passed++; print $$1 " passes" } } \
		END { printf "damaged-headers-cut: %d of %d cases of a damaged command byte or a cut pass with the pkt of %s\n", \
			passed, cases, "$(DAMAGED_CUT)"; exit !(cases == $(words $(DAMAGED_CUT_CASES)) && passed == 0) }' \
		$(DAMAGED_DIR)/cut/results.txt

# BAD INPUT
# The three lines of pkt that start the discarding are removed in a copy, so that the packets
# after an uncorrectable header or a lost window command are taken. At least one case must fail.
$(DAMAGED_DIR)/altered/src/pkt.sv: rtl/pkt.sv
	mkdir -p $(@D)
	sed '/^ *discard_next = 1.b1;$$/d' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" -eq 3

$(DAMAGED_DIR)/altered/rtl/ddic_tb: tb/ddic_tb.sv $$(call damaged_sources,$(DAMAGED_DIR)/altered/src,pkt.sv)
	$(call damaged_bench,$(DAMAGED_DIR)/altered)

damaged-headers-fails: $(DAMAGED_DIR)/cases.log $(DAMAGED_DIR)/altered/rtl/ddic_tb
	@if $(call damaged_run,altered/rtl/ddic_tb,altered); then \
		echo "damaged-headers-fails: every case passed with the discarding never started"; exit 1; fi
	@awk '$$2 == "FAIL" { failed++ } \
		END { printf "damaged-headers-fails: %d of %d cases fail with the discarding never started\n", failed, NR }' \
		$(DAMAGED_DIR)/altered/results.txt
