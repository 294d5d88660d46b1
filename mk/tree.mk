# CLOCK TREE TABLE
# The core_clk tree of one database (TREE_DB, or build/ddic/TREE_FROM.odb) as it stands, with its
# power above and below the gates for the TREE_WORKLOADS given (name=saif pairs).

TREE_FROM ?= final
TREE_DB ?= build/ddic/$(TREE_FROM).odb
TREE_DIR := build/tree/$(TREE_FROM)
TREE_WORKLOADS ?=
TREE_MIN_ANNOTATED ?=
TREE_OPENROAD := openroad -no_init -no_splash -exit -threads 4
TREE_SCRIPTS := scripts/clock_tree_table.tcl scripts/power_setup.tcl flow/setup.tcl flow/session.tcl \
	constraints/func.sdc constraints/common.tcl

.PHONY: clock-tree clock-tree-fails

# $(call tree_run,PART,DATABASE,FOLDER,LOG,ENVIRONMENT) runs one session and records its time.
define tree_run
mkdir -p $(3); SECONDS=0; TREE_PART=$(1) TREE_DB=$(2) TREE_DIR=$(3) \
	TREE_MIN_ANNOTATED=$(TREE_MIN_ANNOTATED) $(5) $(TREE_OPENROAD) scripts/clock_tree_table.tcl \
	> $(3)/$(4) 2>&1; status=$$?; \
	echo "$(4): $$SECONDS s, exit $$status" | tee -a $(3)/times.txt; test $$status -eq 0
endef

clock-tree: $(TREE_SCRIPTS)
	@test -f $(TREE_DB) || { echo "clock-tree: no $(TREE_DB)"; exit 1; }
	@$(call tree_run,tree,$(TREE_DB),$(TREE_DIR),tree.log,) || { tail -n 20 $(TREE_DIR)/tree.log; exit 1; }
	@if [ -n "$(strip $(TREE_WORKLOADS))" ]; then \
	  $(call tree_run,power,$(TREE_DB),$(TREE_DIR),power.log,TREE_WORKLOADS="$(strip $(TREE_WORKLOADS))") \
	  || { tail -n 20 $(TREE_DIR)/power.log; exit 1; }; fi
	@cat $(TREE_DIR)/tree.txt

# BAD INPUTS
# A copy of the database whose core_clk root net drives nothing must stop the table on the walk,
# and a SAIF that annotates the core_clk port and nothing else must stop its power part on the
# annotation rule of scripts/power_setup.tcl.
define tree_alteration
read_db $::env(TREE_DB)
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} {
    set root [[[$iterm getInst] findITerm p2c] getNet]
  }
}
set cut 0
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    incr cut
  }
}
puts "altered: $cut load pins taken off the root net [$root getName]"
write_db $::env(TREE_ALTERED)
endef

define tree_one_net_saif
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DIVIDER / )
(TIMESCALE 1ps)
(DURATION 1000)
 (INSTANCE replay_top
  (INSTANCE dut
   (NET
    (core_clk (T0 500) (T1 500) (TZ 0) (TX 0) (TB 0) (TC 10))
   )
  )
 )
)
endef

$(TREE_DIR)/altered:
	mkdir -p $@

$(TREE_DIR)/altered/alter.tcl: mk/tree.mk | $(TREE_DIR)/altered
	$(file >$@,$(value tree_alteration))

$(TREE_DIR)/altered/one_net.saif: mk/tree.mk | $(TREE_DIR)/altered
	$(file >$@,$(value tree_one_net_saif))

clock-tree-fails: $(TREE_SCRIPTS) $(TREE_DIR)/altered/alter.tcl $(TREE_DIR)/altered/one_net.saif
	@test -f $(TREE_DB) || { echo "clock-tree-fails: no $(TREE_DB)"; exit 1; }
	@TREE_DB=$(TREE_DB) TREE_ALTERED=$(TREE_DIR)/altered/root_cut.odb \
	  $(TREE_OPENROAD) $(TREE_DIR)/altered/alter.tcl > $(TREE_DIR)/altered/alter.log 2>&1 \
	  || { tail -n 20 $(TREE_DIR)/altered/alter.log; exit 1; }
	@grep '^altered:' $(TREE_DIR)/altered/alter.log
	@if $(call tree_run,tree,$(TREE_DIR)/altered/root_cut.odb,$(TREE_DIR)/altered,root_cut.log,); then \
	  echo "clock_tree_table passed a database whose core_clk root net drives nothing"; exit 1; fi
	@grep 'clock tree: the core_clk root net .* reaches no clock sink' $(TREE_DIR)/altered/root_cut.log
	@if $(call tree_run,power,$(TREE_DB),$(TREE_DIR)/altered,one_net_saif.log,\
	    TREE_WORKLOADS=one_net=$(TREE_DIR)/altered/one_net.saif); then \
	  echo "clock_tree_table passed a SAIF that annotates one net"; exit 1; fi
	@grep 'one_net: one_net.saif annotates 0.0% of the pins' $(TREE_DIR)/altered/one_net_saif.log
