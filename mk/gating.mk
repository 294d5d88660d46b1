# CLOCK GATING CHECK

GATING_DIR := build/gating
GATING_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: gating gating-fails

gating: build/ddic/place.odb
	@mkdir -p $(GATING_DIR)
	BUILD_DIR=build/ddic $(GATING_OPENROAD) scripts/clock_gating.tcl | tee $(GATING_DIR)/gating.log

# ALTERED COPY
# The first gated flops by name are moved onto the ungated net of their clock pad until only
# 89% of all flops are left behind a gate, whatever the share of the placed design.
define gating_alteration
source flow/setup.tcl
load_stage place
set block [ord::get_db_block]

set flops 0
set gated {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  incr flops
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      set clock $pin
    }
  }
  set net [$clock getNet]
  set behind_gate 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {$master eq $gate_cell} {
      set behind_gate 1
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  if {$behind_gate} {
    lappend gated [list [$inst getName] $clock $net]
  }
}

set keep [expr {int(0.89 * $flops)}]
set moved [lrange [lsort -index 0 $gated] 0 end-$keep]
foreach flop $moved {
  lassign $flop name clock root
  $clock disconnect
  $clock connect $root
}
puts "altered: [llength $moved] of [llength $gated] gated flops moved, $flops flops in all"
write_db build/gating/place.odb
endef

$(GATING_DIR):
	mkdir -p $@

$(GATING_DIR)/alter.tcl: mk/gating.mk | $(GATING_DIR)
	$(file >$@,$(value gating_alteration))

$(GATING_DIR)/place.odb: build/ddic/place.odb $(GATING_DIR)/alter.tcl
	BUILD_DIR=build/ddic $(GATING_OPENROAD) $(GATING_DIR)/alter.tcl > $(GATING_DIR)/alter.log 2>&1 || (tail -20 $(GATING_DIR)/alter.log; exit 1)
	@grep '^altered:' $(GATING_DIR)/alter.log

# The check must fail on the share alone, with every flop traced.
gating-fails: $(GATING_DIR)/place.odb
	@if BUILD_DIR=$(GATING_DIR) $(GATING_OPENROAD) scripts/clock_gating.tcl > $(GATING_DIR)/fails.log 2>&1; then \
	  echo "clock_gating passed an altered database"; exit 1; fi
	@grep '^FAIL share' $(GATING_DIR)/fails.log
	@! grep '^UNTRACED\|^FAIL [0-9]* flops could not' $(GATING_DIR)/fails.log
	@grep '^clock gating:' $(GATING_DIR)/fails.log
