# TOP-LEVEL BENCH

BENCH_DIR := build/bench
BENCH_RUNS := full_load partial_load idle bist windows errors resets ring
BENCH_PERIOD_NS ?= 11.574
BENCH_JOBS ?= 4

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT := \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_RTL := rtl/ddic_pkg.sv $(filter-out rtl/ddic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_CASES := $(foreach run,$(BENCH_RUNS),tests/cases/$(run).stim.hex tests/cases/$(run).versions.hex)

# The kit models carry no timescale and specify blocks that Verilator ignores.
BENCH_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
	--top-module ddic_tb --build-jobs $(BENCH_JOBS) -CFLAGS -O2

.PHONY: cases model-test bench bench-build bench-stub

# STIMULUS AND EXPECTED DATA
cases: model/blockcode.py model/ddic_model.py model/cases.py
	python3 -m model.cases --out tests/cases

model-test:
	python3 -m unittest discover -s model -t . -v

# BUILD
$(BENCH_DIR)/rtl/ddic_tb: tb/ddic_tb.sv $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/rtl
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/rtl -o ddic_tb tb/ddic_tb.sv $(BENCH_RTL) $(BENCH_KIT) \
		> $(BENCH_DIR)/rtl/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/rtl/build.log; exit 1)

bench-build: $(BENCH_DIR)/rtl/ddic_tb

bench-stub:
	mkdir -p $(BENCH_DIR)/stub
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/stub -o ddic_tb tb/ddic_tb.sv $(BENCH_DIR)/ddic_stub.sv

# RUNS
# Every run goes, and the target fails at the end if one run did not print BENCH PASS last.
bench: $(BENCH_DIR)/rtl/ddic_tb $(BENCH_CASES)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/rtl/ddic_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(tail -n 1 $(BENCH_DIR)/$$run.log); \
		if grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$run.log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=1; \
		fi; \
		printf '%-13s %s %6.1f s  %s\n' $$run $$verdict $$seconds "$$(grep -m 1 'MISMATCH\|BENCH FAIL' $(BENCH_DIR)/$$run.log)"; \
		grep '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	done; \
	exit $$failed
