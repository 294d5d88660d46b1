ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
OUT := $(ROOT)/build/link
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN
SEED ?= 1

.PHONY: all pkt pkt-fails pix_fifo ring

all: pkt pix_fifo ring

pkt pkt-fails: VERILATOR := verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-SPECIFYIGN

pkt:
	mkdir -p $(OUT)/pkt
	python3 pkt_ref.py --seed $(SEED) --bursts 1500 --out $(OUT)/pkt
	$(VERILATOR) --top-module pkt_tb -Mdir $(OUT)/pkt/obj \
	  $(RTL)/ddic_pkg.sv $(RTL)/link_rx.sv $(RTL)/pkt.sv pkt_tb.sv
	cd $(OUT)/pkt && ./obj/Vpkt_tb | tee run.log
	grep -q "PKT PASS" $(OUT)/pkt/run.log

# ALTERED COPIES OF PKT
# The bench must fail on each copy: discarding never starts, a damaged header writes no END for
# the open sequence, and an accepted window command leaves the discarding on. Every sed must
# change exactly one line of rtl/pkt.sv.
ALTERED := no_discard no_end window_keeps_discarding
sed_no_discard := s/discard_next = 1'b1;/discard_next = 1'b0;/
sed_no_end := /if (record_bad) begin/,/^    end$$/ s/extra_end = 1'b1;/extra_end = 1'b0;/
sed_window_keeps_discarding := /if (window_ok) begin/,/end else if/ {/discard_next = 1'b0;/d}

# $(call altered_run,NAME) builds the copy that sed_NAME makes and requires PKT FAIL on it.
define altered_run
	sed "$(sed_$(1))" $(RTL)/pkt.sv > $(OUT)/altered/pkt_$(1).sv
	test "$$(diff $(RTL)/pkt.sv $(OUT)/altered/pkt_$(1).sv | grep -c '^<')" -eq 1
	$(VERILATOR) --top-module pkt_tb -Mdir $(OUT)/altered/$(1) \
	  $(RTL)/ddic_pkg.sv $(RTL)/link_rx.sv $(OUT)/altered/pkt_$(1).sv pkt_tb.sv
	cd $(OUT)/altered && ./$(1)/Vpkt_tb | tee $(1).log
	grep -q "PKT FAIL" $(OUT)/altered/$(1).log

endef

pkt-fails:
	mkdir -p $(OUT)/altered
	python3 pkt_ref.py --seed $(SEED) --bursts 1500 --out $(OUT)/altered
	$(foreach copy,$(ALTERED),$(call altered_run,$(copy)))
	@echo "pkt-fails: the bench fails on all $(words $(ALTERED)) altered copies"

pix_fifo:
	mkdir -p $(OUT)/pix_fifo
	$(VERILATOR) --top-module pix_fifo_tb -Mdir $(OUT)/pix_fifo/obj \
	  $(RTL)/ddic_pkg.sv $(RTL)/sync_bit.sv $(RTL)/pix_fifo.sv pix_fifo_tb.sv
	cd $(OUT)/pix_fifo && ./obj/Vpix_fifo_tb +verilator+seed+$(SEED) | tee run.log
	grep -q "PIX_FIFO PASS" $(OUT)/pix_fifo/run.log

ring:
	mkdir -p $(OUT)/ring
	$(VERILATOR) --top-module ring_tb -Mdir $(OUT)/ring/obj \
	  -v $(CELLS)/sg13g2_udp.v -v $(CELLS)/sg13g2_stdcell.v \
	  $(RTL)/sync_bit.sv $(RTL)/rst_sync.sv $(RTL)/cdc_word.sv $(RTL)/cg_cell.sv $(RTL)/ring.sv ring_tb.sv
	cd $(OUT)/ring && ./obj/Vring_tb | tee run.log
	grep -q "RING PASS" $(OUT)/ring/run.log
