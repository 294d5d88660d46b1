ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/core
RTL := $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

CORE_RTL := $(RTL)/ddic_pkg.sv $(filter-out $(RTL)/ddic_pkg.sv,$(sort $(wildcard $(RTL)/*.sv)))
KIT_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
             -j 2 --build-jobs 2 -CFLAGS -O2

.PHONY: all idle_gates link_status

all: idle_gates link_status

# The top-level bench runs its idle case, and this wrapper watches the unit clocks inside it.
idle_gates:
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/idle_gates --top-module idle_gates_tb idle_gates_tb.sv $(ROOT)/tb/ddic_tb.sv \
	  $(CORE_RTL) $(KIT_MODELS) > $(BUILD)/idle_gates_build.log 2>&1 || (tail -n 40 $(BUILD)/idle_gates_build.log; exit 1)
	cd $(ROOT) && $(BUILD)/idle_gates/Vidle_gates_tb +test=idle +period_ns=11.574 | tee $(BUILD)/idle_gates.log
	grep -q "^BENCH PASS" $(BUILD)/idle_gates.log
	grep -q "IDLE GATES PASS" $(BUILD)/idle_gates.log

# EoTp bursts at the pins with link_clk stopped 8 cycles after each, and ECC1 read over the ring.
link_status:
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/link_status --top-module link_status_tb link_status_tb.sv \
	  $(CORE_RTL) $(KIT_MODELS) > $(BUILD)/link_status_build.log 2>&1 || (tail -n 40 $(BUILD)/link_status_build.log; exit 1)
	$(BUILD)/link_status/Vlink_status_tb | tee $(BUILD)/link_status.log
	grep -q "LINK STATUS PASS" $(BUILD)/link_status.log
