# SESSION SETTINGS OF THE REPAIR STAGES
# Shared by the tree, global-route and ECO stages, which time and repair in one session.

# The functional constraints, with scan_en and test_mode left free, so that shift paths from one
# flop's Q to the next flop's scan input are timed as well and get hold repair.
# With two corners in one session the forwarded pix_clk takes a latency that mixes them, so the
# panel outputs would be judged slow data against a fast clock. Repair leaves them out here, and
# the timing stage judges them one corner at a time.
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set panel [get_ports {pix_d[*] pix_hs pix_vs pix_de}]
  set_false_path -to $panel
}

# Signals and clocks on Metal2 to Metal5. Metal2 is kept for pin access, so global routing may
# fill 35% of it, 50% of Metal3 and 85% of Metal4 and Metal5.
proc routing_resources {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Input pins on a net, its driver left out.
proc input_loads {net} {
  lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}
}

# ELECTRICAL LIMITS
# Drivers of the pins left over the slew or capacitance limit after repair_design, which does not
# rebuffer nets that carry extracted parasitics, take the next stronger cell of their kind.
proc over_limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [[$cell getMaster] isPad]} continue
    dict set drivers [$cell getName] $cell
  }
  return [dict values $drivers]
}
proc stronger_master {cell} {
  if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$cell getMaster] getName] -> kind drive]} { return NULL }
  foreach stronger {2 4 8 16} {
    if {$stronger <= $drive || "${kind}_$stronger" in $::dont_use_cells} continue
    set master [[ord::get_db] findMaster ${kind}_$stronger]
    if {$master ne "NULL"} { return $master }
  }
  return NULL
}
proc upsize {cells} {
  set done 0
  foreach cell $cells {
    set master [stronger_master $cell]
    if {$master eq "NULL"} continue
    $cell swapMaster $master
    incr done
  }
  return $done
}

# CLOCK SLEW
# Tree buffers whose sinks see more than the given slew take the next size. The tree is built
# from small buffers to save clock power, and a leaf that drives a long row of registers (an
# SRAM's read registers lie along its pin row) is then too weak for the 150 ps clock-pin limit
# of sign-off. Slews are read on extracted wires only: estimated from placement, a trunk buffer
# that sign-off timed at 0.10 ns read 0.57 ns.
proc mend_clock_slew {limit} {
  set weak {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {[$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    foreach load [[$out getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq ""} {
        error "no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      if {[get_property $pin slew_max] > $limit} {
        lappend weak $inst
        break
      }
    }
  }
  return [upsize $weak]
}
