ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/mem
RTL := $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

DECODER := $(RTL)/blk_dec.sv $(RTL)/blk_enc_palette.sv

KIT_SRAMS := $(KIT)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
             $(KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

MEMORY_RTL := $(RTL)/ddic_pkg.sv $(RTL)/cg_cell.sv $(RTL)/sram_bank.sv $(RTL)/sram_line.sv \
              $(RTL)/bank_slice.sv $(RTL)/bank_arb.sv sg13g2_slgcp_1.sv

VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps +define+FUNCTIONAL \
             -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j 4 --build-jobs 4

BENCHES := arb refresh mbist mbist_stuck reset

.PHONY: all lint $(BENCHES)

all: $(BENCHES)

arb:
	$(VERILATOR) -Mdir $(BUILD)/arb --top-module arb_tb $(MEMORY_RTL) $(KIT_SRAMS) arb_tb.sv
	$(BUILD)/arb/Varb_tb | tee $(BUILD)/arb.log
	grep -q "ARB PASS" $(BUILD)/arb.log

refresh:
	$(VERILATOR) -Mdir $(BUILD)/refresh --top-module refresh_tb $(MEMORY_RTL) $(RTL)/refresh.sv \
	  $(DECODER) $(KIT_SRAMS) refresh_tb.sv
	$(BUILD)/refresh/Vrefresh_tb | tee $(BUILD)/refresh.log
	grep -q "REFRESH PASS" $(BUILD)/refresh.log

mbist:
	$(VERILATOR) -Mdir $(BUILD)/mbist --top-module mbist_tb $(MEMORY_RTL) $(RTL)/mbist.sv \
	  $(KIT_SRAMS) mbist_tb.sv
	$(BUILD)/mbist/Vmbist_tb | tee $(BUILD)/mbist.log
	grep -q "MBIST PASS" $(BUILD)/mbist.log

# Stand-in SRAMs with stuck cells: the same bench must see exactly the planted faults.
mbist_stuck:
	$(VERILATOR) -Mdir $(BUILD)/mbist_stuck --top-module mbist_tb +define+STUCK_CELLS \
	  $(MEMORY_RTL) $(RTL)/mbist.sv sram_stuck.sv mbist_tb.sv
	$(BUILD)/mbist_stuck/Vmbist_tb | tee $(BUILD)/mbist_stuck.log
	grep -q "MBIST PASS" $(BUILD)/mbist_stuck.log

# Four-state run: no control output may stay unknown once reset has been applied.
reset:
	mkdir -p $(BUILD)
	iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/reset_tb -s reset_tb $(MEMORY_RTL) $(RTL)/refresh.sv \
	  $(RTL)/mbist.sv $(DECODER) $(KIT_SRAMS) reset_tb.sv
	vvp -n $(BUILD)/reset_tb | tee $(BUILD)/reset.log
	grep -q "RESET PASS" $(BUILD)/reset.log

LINT_TOPS := cg_cell sram_bank sram_line bank_slice bank_arb refresh mbist

lint:
	for top in $(LINT_TOPS); do \
	  verilator --lint-only -Wall +define+FUNCTIONAL lint.vlt $(MEMORY_RTL) $(RTL)/refresh.sv \
	    $(RTL)/mbist.sv $(DECODER) $(KIT_SRAMS) --top-module $$top || exit 1; \
	done
