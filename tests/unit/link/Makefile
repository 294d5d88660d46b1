ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
OUT := $(ROOT)/build/link
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN
SEED ?= 1

.PHONY: all pkt pkt-fails pkt-before pix_fifo ring

all: pkt pix_fifo ring

pkt pkt-fails pkt-before: VERILATOR := verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-SPECIFYIGN

pkt:
	mkdir -p $(OUT)/pkt
	python3 pkt_ref.py --seed $(SEED) --bursts 1500 --out $(OUT)/pkt
	$(VERILATOR) --top-module pkt_tb -Mdir $(OUT)/pkt/obj \
	  $(RTL)/ddic_pkg.sv $(RTL)/link_rx.sv $(RTL)/pkt.sv pkt_tb.sv
	cd $(OUT)/pkt && ./obj/Vpkt_tb | tee run.log
	grep -q "PKT PASS" $(OUT)/pkt/run.log

# ALTERED COPIES OF PKT
# Each sed changes exactly one line of rtl/pkt.sv, and the bench must fail on every copy:
#   no_discard             a damaged header starts no discarding
#   no_end                 a damaged header writes no END for the open sequence
#   window_ends_discard    one accepted window command ends the discarding
#   either_window          a 0x2C after a 0x2A or a 0x2B alone ends it
#   start_ignores_windows  any 0x2C ends it
#   columns_flag_kept      a damaged header leaves the 0x2A flag set
#   pages_flag_kept        a damaged header leaves the 0x2B flag set
#   pages_sets_columns     a 0x2B counts for both window commands
#   windows_held           window commands are not applied while discarding
#   trunc_not_counted      a cut 0x2C or 0x3C is not counted while discarding
#   crc_window_kept        a DCS long write that fails its CRC starts no discarding
#   other_crc_kept         one of a command other than 0x2A, 0x2B, 0x2C and 0x3C starts none
#   cut_kept               a burst cut inside a packet body starts no discarding
#   cut_sequence_kept      a cut inside a packet that is not a 0x2A, 0x2B, 0x2C or 0x3C ends no sequence
ALTERED := no_discard no_end window_ends_discard either_window start_ignores_windows \
  columns_flag_kept pages_flag_kept pages_sets_columns windows_held trunc_not_counted \
  crc_window_kept other_crc_kept cut_kept cut_sequence_kept
sed_no_discard := /if (record_bad) begin/,/^    end$$/ s/discard_next = 1'b1;/discard_next = 1'b0;/
sed_no_end := /if (record_bad) begin/,/^    end$$/ s/extra_end = 1'b1;/extra_end = 1'b0;/
sed_window_ends_discard := /if (window_ok) begin/,/end else if/ s/sequence_next = 1'b0;/sequence_next = 1'b0; discard_next = 1'b0;/
sed_either_window := s/(columns_new \&\& pages_new)/(columns_new || pages_new)/
sed_start_ignores_windows := s/if (start_here \&\& (!discard || (columns_new \&\& pages_new))) begin/if (start_here) begin/
sed_columns_flag_kept := /if (record_bad) begin/,/^    end$$/ {/columns_new_next = 1'b0;/d}
sed_pages_flag_kept := /if (record_bad) begin/,/^    end$$/ {/pages_new_next = 1'b0;/d}
sed_pages_sets_columns := s/pages_new_next = 1'b1;/pages_new_next = 1'b1; columns_new_next = 1'b1;/
sed_windows_held := s/if (window_ok) begin/if (window_ok \&\& !discard) begin/
sed_crc_window_kept := /if (checksum_error \&\&/,/end/ s/discard_next = 1'b1;/discard_next = 1'b0;/
sed_other_crc_kept := s/|| (class_next == CLASS_OTHER))) begin/)) begin/
sed_cut_kept := /if (record_trunc) begin/,/class_next = CLASS_NONE;/ s/discard_next = 1'b1;/discard_next = 1'b0;/
sed_cut_sequence_kept := /if (record_trunc) begin/,/class_next = CLASS_NONE;/ s/if (sequence_next) begin/if (sequence_next \&\& (class_next != CLASS_NONE)) begin/
sed_trunc_not_counted := s/if ((class_next == CLASS_START) || (class_next == CLASS_CONTINUE)) begin/if (((class_next == CLASS_START) || (class_next == CLASS_CONTINUE)) \&\& !discard) begin/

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
	@for copy in $(ALTERED); do echo "  $$copy: $$(grep -h 'PKT FAIL' $(OUT)/altered/$$copy.log)"; done

# EARLIER PKT
# Release 1.3's damaged header ends the discarding at the next 0x2C or accepted window
# command, in release 1.5 a lost window command starts no discarding, and in release 1.6 a
# damaged command byte or a cut outside a window command starts none, so the bench must fail on
# each (RELEASE_BEFORE=d11ccad, RELEASE_BEFORE=312a772).
RELEASE_BEFORE ?= ce7ccb2

pkt-before:
	mkdir -p $(OUT)/before
	git -C $(ROOT) show $(RELEASE_BEFORE):rtl/pkt.sv > $(OUT)/before/pkt.sv
	python3 pkt_ref.py --seed $(SEED) --bursts 1500 --out $(OUT)/before
	$(VERILATOR) --top-module pkt_tb -Mdir $(OUT)/before/obj \
	  $(RTL)/ddic_pkg.sv $(RTL)/link_rx.sv $(OUT)/before/pkt.sv pkt_tb.sv
	cd $(OUT)/before && ./obj/Vpkt_tb | tee run.log
	grep -q "PKT FAIL" $(OUT)/before/run.log
	@echo "pkt-before: pkt of $(RELEASE_BEFORE) gives $$(grep -h 'PKT FAIL' $(OUT)/before/run.log)"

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
