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

# The output pin of a cell, or nothing.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# PORT REGISTERS
# The nets on the core side of the pads of the ports that match the patterns: pad_pin of each pad
# whose master matches pad_master.
proc port_pad_nets {patterns pad_master pad_pin} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set match 1 }
    }
    if {!$match || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      if {![string match $pad_master [[$pad getMaster] getName]]} continue
      set net [[$pad findITerm $pad_pin] getNet]
      if {$net ne "NULL"} { lappend nets $net }
    }
  }
  return $nets
}

# The register pins that the given input ports reach through their pads and buffers.
proc port_loads {patterns} {
  set frontier [port_pad_nets $patterns sg13g2_IOPadIn* p2c]
  set found {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach pin [input_loads $net] {
      set inst [$pin getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend frontier [[output_of $inst] getNet]
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

# The registers that drive the given output ports through buffers and their pads.
proc port_drivers {patterns} {
  set found {}
  foreach net [port_pad_nets $patterns sg13g2_IOPadOut* c2p] {
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
        set net [[$cell findITerm A] getNet]
        continue
      }
      if {[$cell findITerm CLK] ne "NULL"} { lappend found $cell }
      break
    }
  }
  return $found
}

# Pins split into groups of at most limit by halving along the longer side, so that each group
# lies together; with a span (in database units), also until each group's half perimeter is
# within it.
proc bisect {pins limit {span 0}} {
  if {![llength $pins]} { return {} }
  set points {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend points [list $pin $x $y "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && ($span <= 0 || $wide + $tall <= $span)} {
    return [list $pins]
  }
  set points [lsort -index 3 $points]
  set points [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [bisect $first $limit $span] [bisect $second $limit $span]]
}

# The mean location of the pins' instances, in database units.
proc centre {pins} {
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $pins]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# A buffer of the given master and name at x y, which takes the given loads of net onto a net of
# its own (driven_name) of the same signal type. The tree stage's leaves and the ECO's splits and
# repeaters are made by it.
proc buffer_loads {net loads master name driven_name x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set driven [odb::dbNet_create $::block $driven_name]
  $driven setSigType [$net getSigType]
  foreach pin $loads {
    $pin disconnect
    $pin connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ELECTRICAL LIMITS
# Drivers of the pins over the slew or capacitance limit, or within margin percent of it, for the
# ECO's repair (flow/eco.tcl): repair_design does not rebuffer nets that carry extracted
# parasitics, so its own margin never reached them, and a new route lengthened some of them past
# the limit (runs/r16). The timer lists the 30,000 pins of least slack for each check; the log
# gives the slack of the last one, which bounds what the list left out. Timing names carry no
# escapes, the database's escape a name's brackets.
proc over_limit_drivers {{margin 0} {checks {max_slew max_capacitance}}} {
  sta::redirect_string_begin
  report_check_types {*}[lmap check $checks {string cat - $check}] -max_count 30000 -digits 4
  set text [sta::redirect_string_end]
  set drivers [dict create]
  set pins 0
  set last [dict create]
  set unknown {}
  set kind ""
  foreach line [split $text "\n"] {
    regexp {^max (slew|capacitance)$} $line -> kind
    if {![regexp {^(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} $line \
      -> name pin limit value slack]} continue
    dict set last $kind $slack
    if {$value <= $limit * (1 - $margin / 100.0)} continue
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      lappend unknown $name
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [[$cell getMaster] isPad]} continue
    incr pins
    dict set drivers [$cell getName] $cell
  }
  puts "electrical: $pins pins within $margin% of their limit, on [dict size $drivers] drivers;\
    slack of the last pin listed: $last"
  if {[llength $unknown]} {
    error "electrical: no database instance for [llength $unknown] listed pins: [lrange $unknown 0 4]"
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

# HOLD MARGINS
# A register's clock pin takes the clock's hold uncertainty plus the margin of its unit, which
# covers what the route moves. Each unit's margin is the fall of hold slack that 95% of its data
# pins (those under 0.8 ns) saw from the global-route stage, on the placement estimate that its
# repair reads, to the route, and 0.1 ns; at least the 0.2 ns given to every register. The falls are
# those of the first layout of release 1.1 (runs/r19; make hold-fall, runs/r20), built with 0.55 ns
# at the bank arbiter, 0.5 at the FIFO and 0.3 in the encoder: 0.360 ns at the FIFO, 0.227 at the
# arbiter, 0.101 in the encoder, 0.03 to 0.24 in the slices and 0.177 at the link receiver. The
# encoder's 0.3 had cost 0.744 mW of hold delay cells at full load there. An SRAM clock pin takes
# only the given sram margin: its clock comes about 1 ns early to pay its input hold, and only 10 of
# its 492 timed pins were under 0.15 ns after the route of release 1.0. A pin's uncertainty replaces
# the clock's, so the clock's 0.05 ns is added here.
set hold_unit_margins {
  u_fifo 0.46 u_arb 0.33 u_link_rx 0.28 u_rst_core 0.22
  u_slice2 0.25 u_slice3 0.22 u_slice4 0.21 u_slice5 0.24 u_slice8 0.29 u_slice9 0.34
}
proc hold_margins {margin sram {units {}}} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] isBlock]} {
      set_clock_uncertainty -hold [expr {0.05 + $sram}] $pin
      continue
    }
    set unit [lindex [split [$inst getName] .] 1]
    set extra $margin
    if {[dict exists $units $unit]} {
      set extra [expr {max($margin, [dict get $units $unit])}]
    }
    set_clock_uncertainty -hold [expr {0.05 + $extra}] $pin
    incr count
  }
  return $count
}

# SHIFT-MODE INPUTS
# In shift mode the tester drives scan_in and rst_n 1 ns after the clock edge at the pins
# (constraints/shift.sdc), while the first flop of a chain and the reset synchronizers' first
# stages are clocked after the tree's insertion delay. The functional constraints drop these
# hold checks; the repair stages restore them, so that hold repair delays the two inputs before
# the route.
proc shift_port_hold {} {
  unset_path_exceptions -hold -from [get_ports {scan_in[*] rst_n}]
  set_input_delay -clock core_clk -min 1.0 [get_ports {scan_in[*] rst_n}]
}

# LEGALISATION
# Hold repair puts a buffer for a shift-mode input at its pad, outside the rows, and the placer
# finds no site for it within its default reach (DPL-0036). The placement is then made again
# with a millimetre of reach.
proc legalise_stage {} {
  if {[catch {detailed_placement} message]} {
    puts "legalised: $message, again with a reach of 1000 um"
    detailed_placement -max_displacement {1000 1000}
  }
}
