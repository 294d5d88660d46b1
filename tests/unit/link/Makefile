ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
OUT := $(ROOT)/build/link
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN
SEED ?= 1

.PHONY: all pkt pix_fifo ring

all: pkt pix_fifo ring

pkt:
	mkdir -p $(OUT)/pkt
	python3 pkt_ref.py --seed $(SEED) --bursts 1500 --out $(OUT)/pkt
	$(VERILATOR) --top-module pkt_tb -Mdir $(OUT)/pkt/obj \
	  $(RTL)/ddic_pkg.sv $(RTL)/link_rx.sv $(RTL)/pkt.sv pkt_tb.sv
	cd $(OUT)/pkt && ./obj/Vpkt_tb | tee run.log
	grep -q "PKT PASS" $(OUT)/pkt/run.log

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
