ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/gather
RTL := $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

GATHER_RTL := $(RTL)/ddic_pkg.sv $(RTL)/blk_gather_jobs.sv $(RTL)/blk_gather.sv
BENCH := enc_model.sv mem_model.sv gather_tb.sv

# The real line buffer wrapper runs on the kit's SRAM model and a plain clock-gate model.
REAL_BUFFER := $(RTL)/cg_cell.sv $(RTL)/sram_line.sv slgcp_model.sv \
               $(KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             -j 4 --build-jobs 4 --top-module gather_tb

.PHONY: all cases bench bench_real run run_real lint

all: run run_real

cases:
	python3 gather_ref.py $(BUILD)/cases

bench:
	$(VERILATOR) -Mdir $(BUILD)/obj $(GATHER_RTL) sram_line_model.sv $(BENCH)

bench_real:
	$(VERILATOR) +define+FUNCTIONAL -Mdir $(BUILD)/obj_real $(GATHER_RTL) $(REAL_BUFFER) $(BENCH)

run: cases bench
	./run_cases.sh $(BUILD)/obj/Vgather_tb $(BUILD)/cases $(BUILD)/logs

run_real: cases bench_real
	./run_cases.sh $(BUILD)/obj_real/Vgather_tb $(BUILD)/cases $(BUILD)/logs_real

lint:
	verilator --lint-only -Wall -Wno-fatal $(GATHER_RTL) sram_line_model.sv --top-module blk_gather
