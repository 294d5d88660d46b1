source flow/setup.tcl
source flow/session.tcl
source /opt/signoff/sdc.tcl

# ECO ON THE ROUTED DESIGN
# The routed database is extracted, timed at the slow, typical and fast corners, and mended in
# place: clock buffers over the fanout limit are cloned, registers hung on a trunk of the tree get
# a leaf buffer, the link_clk port registers lose the delay cells that put them late, and then
# slew, capacitance, setup and hold are repaired. Only new and changed cells move; the global
# route follows the edits incrementally, and the detailed route is made again (see DETAILED ROUTE).
# The stage runs in two sessions, so that the route can start again from the saved placement:
# ECO_PHASE=edit (the default) ends with eco_placed.odb, and ECO_PHASE=route routes it. Each
# phase ends with a line that counts its edits by kind, and writes them to eco_counts.txt.
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "edit"}]
dict set corners typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
load_corners [dict get {edit route route eco_placed} $phase]
set block [ord::get_db_block]
set ::clock_tree_built 1

# CONSTRAINTS
# As in the tree stage (flow/session.tcl).
read_constraints
set_dont_use $dont_use_cells

# SHIFT-MODE INPUTS
shift_port_hold

# PARASITICS
# OpenRCX with the kit's rules. The slow corner reads the capacitance 12% higher and the fast
# corner 12% lower, the kit flow's spread about nominal, by the SPEF's capacitance unit.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cap_units {slow 1.12 typ 1 fast 0.88}
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  foreach corner [dict keys $::corners] {
    set unit [dict get $::cap_units $corner]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $::build_dir/$name.spef \
      > $::build_dir/${name}_$corner.spef
    read_spef -corner $corner $::build_dir/${name}_$corner.spef
  }
}

proc summary {label} {
  puts [format "%s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints)" $label \
    [worst_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min]]
  foreach corner [dict keys $::corners] {
    puts [format "  %s: setup %.3f ns, hold %.3f ns" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  foreach kind {slew capacitance} {
    if {[catch {sta::max_${kind}_violation_count} count]} { set count "not counted: $count" }
    puts "  $kind: $count pins over"
  }
}

# SNAPSHOT
# The master and place of each cell, so that cells the edits left alone can be locked.
proc inst_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  return $places
}

# EDIT COUNTS
# Every kind of edit is added up under a name of its own. A repair command's edits are found by
# comparing the cells and their masters before and after it: {added resized removed}.
set counts [dict create]
proc tally {name value} {
  dict incr ::counts $name $value
  return $value
}
proc inst_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc changes {before} {
  set added 0
  set resized 0
  set insts [$::block getInsts]
  foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  return [list $added $resized [expr {[dict size $before] + $added - [llength $insts]}]]
}
# The route phase keeps the edit phase's lines in eco_counts.txt and adds its own.
proc report_counts {phase} {
  set file $::build_dir/eco_counts.txt
  set all [dict create]
  if {$phase eq "route" && [file exists $file]} {
    set channel [open $file]
    foreach line [split [read -nonewline $channel] "\n"] {
      dict set all {*}$line
    }
    close $channel
  }
  set all [dict merge $all $::counts]
  set channel [open $file.tmp w]
  dict for {name value} $all {
    puts $channel "$name $value"
  }
  close $channel
  file rename -force $file.tmp $file
  puts "eco counts, $phase phase: [join [lmap {name value} $::counts {list $name $value}] {, }]"
}

# CLOCK EDITS
# A buffer or delay cell taken out: its loads move to its input net.
proc bypass {cell} {
  set source [[$cell findITerm A] getNet]
  set out [[output_of $cell] getNet]
  foreach pin [input_loads $out] {
    $pin disconnect
    $pin connect $source
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out
}

# A new net has no extracted wire, so the timer would see its registers' clock too early and a
# displaced buffer's wire not at all: each net that the extraction did not see gets a wire
# capacitance from its pins' half perimeter at 0.25 fF/um until it is routed (a leaf net of the
# first round with an 800 um half perimeter was extracted at 209 fF). Repair's own nets count too
# (legalising moved hold buffers up to 524 um).
proc extracted_nets {} {
  set ::extracted [dict create]
  foreach net [$::block getNets] {
    dict set ::extracted [$net getName] 1
  }
}
proc estimate_new_nets {} {
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::extracted $name] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] < 2} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set microns [expr {double($span) / [$::block getDbUnitsPerMicron]}]
    set_load [expr {$microns * 0.00025}] [get_nets $name]
  }
}

proc new_clock_cell {master name source x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType [$source getSigType]
  [$inst findITerm A] connect $source
  [output_of $inst] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# A buffer or inverter that drives more than limit pins gets clones beside it, each with a group
# of its loads, so that on a clock tree the latency below it stays the same.
proc split_fanout {limit} {
  set made 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
    set out [output_of $inst]
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ni {CLOCK SIGNAL}} continue
    set loads [input_loads $net]
    if {[llength $loads] <= $limit} continue
    set source [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    foreach group [lrange [bisect $loads $limit] 1 end] {
      set clone_net [new_clock_cell $master eco_clone_[incr ::eco_cells] $source $x $y]
      foreach pin $group {
        $pin disconnect
        $pin connect $clone_net
      }
      incr made
    }
  }
  return $made
}

# Registers that the tree builder hung on a trunk net, beside the tree's own buffers, see the
# trunk's long wire and arrive a buffer early. Each group of up to limit of them gets a leaf
# buffer at its centre. Inverters and gates on a leaf net are sinks like the registers; buffers
# and delay cells of any name (the tree's, the balance's and repair's) are the tree, so that no
# branch of the tree gets a buffer more (the first round put one ahead of the whole register
# branch, 0.3 ns). The leaf buffer is sg13g2_buf_8: with sg13g2_buf_4, which would save clock
# power, a trial on the same route ended with hold 0.11 ns worse, on 159 endpoints.
proc leaf_strays {limit} {
  set made 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set registers {}
    set tree 0
    foreach pin [input_loads $net] {
      set master [[$pin getInst] getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        incr tree
      } else {
        lappend registers $pin
      }
    }
    if {!$tree || ![llength $registers]} continue
    foreach group [bisect $registers $limit] {
      set sx 0
      set sy 0
      foreach pin $group {
        lassign [[$pin getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      set count [llength $group]
      set leaf_net [new_clock_cell sg13g2_buf_8 eco_leaf_[incr ::eco_cells] $net \
        [expr {$sx / $count}] [expr {$sy / $count}]]
      foreach pin $group {
        $pin disconnect
        $pin connect $leaf_net
      }
      incr made
    }
  }
  return $made
}

# The link_clk registers that capture the link on the rising edge sit behind delay cells that
# the balance put ahead of their branch, and arrive about 0.6 ns after the clock's mean. Delay
# cells on that branch are taken out, longest first, while the branch stays no more than 0.3 ns
# before the mean. The registers that capture on the falling edge see the pad's slower fall and
# are listed as offset in the sign-off configuration.
proc pin_arrival {pin_name clock corner} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times $clock $corner]
}
# The balance's delay cells on the clock path above a register, each alone on its input net, with
# their delay at the slow corner: {name delay} from the register up.
proc delay_chain {inst clock} {
  set net [[$inst findITerm CLK] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match sg13g2_* [[$cell getMaster] getName]] || [$cell findITerm A] eq "NULL"} break
    if {[string match clkdelay_* [$cell getName]] && [llength [input_loads $net]] == 1} {
      set delay [expr {([pin_arrival [$cell getName]/X $clock slow] \
        - [pin_arrival [$cell getName]/A $clock slow]) * 1e9}]
      lappend chain [list [$cell getName] $delay]
    }
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

proc link_port_delays {} {
  lassign [::clock_arrival::measure link_clk] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set endpoints [port_loads {link_d* link_valid}]
  set rising {}
  foreach endpoint $endpoints {
    set inst [$endpoint getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} continue
    dict set rising [$inst getName] [pin_arrival "[$inst getName]/CLK" link_clk slow]
  }
  if {![dict size $rising]} { return 0 }
  set values [dict values $rising]
  set excess [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9 - $mean}]
  puts [format "link ports: %d rising-edge registers %.3f ns from the link_clk mean" \
    [llength $values] $excess]
  # The delay cells above the first of them, and above each register of the link data.
  set inst [$::block findInst [lindex [dict keys $rising] 0]]
  set chain [lmap entry [delay_chain $inst link_clk] {
    list [$::block findInst [lindex $entry 0]] [lindex $entry 1]
  }]
  set above [dict create]
  foreach endpoint $endpoints {
    set inst [$endpoint getInst]
    if {[$inst findITerm CLK] eq "NULL"} continue
    dict set above [$inst getName] [lmap entry [delay_chain $inst link_clk] {lindex $entry 0}]
  }
  set removed {}
  foreach entry [lsort -real -decreasing -index 1 $chain] {
    lassign $entry cell delay
    if {$excess - $delay < -0.3} continue
    puts [format "link ports: %s (%.3f ns) taken out" [$cell getName] $delay]
    lappend removed [$cell getName]
    bypass $cell
    set excess [expr {$excess - $delay}]
  }

  # The hold buffers on the link data were sized for the clock before the edit. Only the
  # registers below a delay cell taken out are clocked earlier: their pins are taken off the
  # hold buffers, and hold repair below puts back what the earlier clock needs. A hold buffer
  # that also drives a register whose clock stayed keeps that load.
  set moved [lmap endpoint $endpoints {
    set name [[$endpoint getInst] getName]
    if {![dict exists $above $name]} continue
    set shared 0
    foreach cell $removed {
      if {$cell in [dict get $above $name]} { set shared 1 }
    }
    expr {$shared ? $endpoint : [continue]}
  }]
  set freed 0
  foreach pin $moved {
    while {1} {
      set net [$pin getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match hold* [$cell getName]]} break
      if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} break
      $pin disconnect
      $pin connect [[$cell findITerm A] getNet]
      if {![llength [input_loads $net]]} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr freed
      }
    }
  }
  puts "link ports: [llength $moved] of [llength $endpoints] data pins clocked earlier,\
    [tally link_hold_buffers $freed] hold buffers taken off them"
  return [llength $removed]
}

# PANEL PORT REGISTERS
# The panel output registers are port registers of core_clk, which sign-off holds within 0.5 ns
# of the clock's mean arrival; they came out 0.64 ns after it at the slow corner (runs/r17). The
# balance lifts each branch until its latest register meets the target, and the panel registers
# spread over 0.36 ns below their branch's leaves, which puts the branch's latest registers well
# after the clock's mean. One delay cell on the chain that all of them share is taken out, or a
# dlygate4sd3 there becomes a dlygate4sd1, whichever brings the registers' furthest arrival
# nearest the mean; nothing changes while that is within 0.3 ns. Their data goes to the panel 4
# core cycles before the pixel clock edge and holds 4 cycles after it (constraints/func.sdc), so
# a few tenths of a nanosecond earlier clock leaves the output checks met.

# The panel output registers' earliest and latest clock arrival against the core_clk mean at slow.
proc panel_spread {registers} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set arrivals [lmap register $registers {
    expr {[pin_arrival "[$register getName]/CLK" core_clk slow] * 1e9 - $mean}
  }]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  puts [format "panel ports: %d registers from %+.3f to %+.3f ns against the core_clk mean %.3f" \
    [llength $registers] $early $late $mean]
  return [list $early $late]
}
proc panel_registers {} {
  set registers [port_drivers {pix_d* pix_hs pix_vs pix_de}]
  if {[llength $registers] != 27} {
    error "panel ports: [llength $registers] output registers found, 27 expected"
  }
  return $registers
}
proc panel_port_delays {} {
  set registers [panel_registers]
  lassign [panel_spread $registers] early late
  set now [expr {max($late, -$early)}]
  if {$now <= 0.3} { return 0 }
  if {-$early > $late} {
    return [delay_panel_leaves $registers [expr {-($early + $late) / 2}]]
  }
  # The delay cells above every one of them.
  set shared [delay_chain [lindex $registers 0] core_clk]
  foreach register [lrange $registers 1 end] {
    set names [lmap entry [delay_chain $register core_clk] {lindex $entry 0}]
    set shared [lmap entry $shared {expr {[lindex $entry 0] in $names ? $entry : [continue]}}]
  }
  set short 0.2
  foreach entry $shared {
    lassign $entry cell_name delay
    if {[string match sg13g2_dlygate4sd1* [[[$::block findInst $cell_name] getMaster] getName]]} {
      set short $delay
    }
  }
  set best ""
  set best_spread $now
  foreach entry $shared {
    lassign $entry cell_name delay
    set master [[[$::block findInst $cell_name] getMaster] getName]
    set options [list [list remove $delay]]
    if {[string match sg13g2_dlygate4sd3* $master]} {
      lappend options [list shorten [expr {$delay - $short}]]
    }
    foreach option $options {
      lassign $option action shift
      set spread [expr {max($late - $shift, $shift - $early)}]
      if {$spread < $best_spread - 0.02} {
        set best [list $cell_name $action $shift]
        set best_spread $spread
      }
    }
  }
  if {$best eq ""} { return 0 }
  lassign $best cell_name action shift
  set cell [$::block findInst $cell_name]
  if {$action eq "remove"} {
    bypass $cell
  } else {
    $cell swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  }
  puts [format "panel ports: %s %s, %.3f ns earlier, furthest arrival %.3f ns from the mean" \
    $cell_name [expr {$action eq "remove" ? "taken out" : "made a dlygate4sd1"}] $shift $best_spread]
  return 1
}

# With a tree whose latest branch is short, the panel output registers came out 0.37 to 0.67 ns
# before the core_clk mean (runs/r19). Each tree cell that drives one of them then gets a delay
# cell at its clock input, the one nearest the shift that brings them about the mean: a
# dlygate4sd3, dlygate4sd1 or buf_4 adds about 0.6, 0.23 or 0.16 ns at slow into a light load (the
# slow Liberty view). The other sinks of those cells move with them, and the repair that follows
# mends their paths.
proc delay_panel_leaves {registers shift} {
  set count [delay_leaves $registers $shift eco_panel_]
  puts [format "panel ports: %d delay cells ahead of the tree cells that drive them, for %.3f ns" \
    $count $shift]
  return $count
}
proc delay_leaves {registers shift prefix} {
  set master [expr {$shift >= 0.42 ? "sg13g2_dlygate4sd3_1" \
    : ($shift >= 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4")}]
  set drivers [dict create]
  foreach register $registers {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  dict for {name driver} $drivers {
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    set delayed [new_clock_cell $master $prefix[incr ::eco_cells] [$input getNet] \
      {*}[$driver getLocation]]
    $input disconnect
    $input connect $delayed
  }
  return [dict size $drivers]
}

# EARLY LINK PORT REGISTERS
# Sign-off holds the link registers that capture on the rising edge within 0.6 ns of the link_clk
# mean. With the 1.1 tree one of them came out 0.609 ns before it at slow (runs/r19), below a
# leaf whose delay cells the balance had not lengthened. Each tree cell that drives a register
# more than 0.4 ns early gets a delay cell at its input, chosen for the shift that brings its
# earliest register to 0.2 ns before the mean (the delay cells of delay_leaves). The link data's
# hold buffers stay: a later capture clock takes hold slack from their paths, and the hold repair
# that follows adds what they then need.
proc link_early_leaves {} {
  lassign [::clock_arrival::measure link_clk] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set early [dict create]
  foreach endpoint [port_loads {link_d* link_valid}] {
    set inst [$endpoint getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} continue
    set offset [expr {[pin_arrival "[$inst getName]/CLK" link_clk slow] * 1e9 - $mean}]
    if {$offset >= -0.4} continue
    set leaf [[$driver getInst] getName]
    if {![dict exists $early $leaf] || $offset < [lindex [dict get $early $leaf] 1]} {
      dict set early $leaf [list $inst $offset]
    }
  }
  set count 0
  dict for {leaf entry} $early {
    lassign $entry inst offset
    set shift [expr {-$offset - 0.2}]
    incr count [delay_leaves [list $inst] $shift eco_link_]
    puts [format "link ports: %s %.3f ns before the link_clk mean %.3f, a delay cell for %.3f ns\
      ahead of %s" [$inst getName] [expr {-$offset}] $mean $shift $leaf]
  }
  return $count
}

# ELECTRICAL LIMITS
# A gate that comes in one size only (sg13g2_a22oi_1 drove an SRAM address pin at 0.78 ns, for
# a limit of 0.6) gets a buffer beside it that drives its loads.
proc buffer_unsizable {cells} {
  set done 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[stronger_master $cell] ne "NULL" || [regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} continue
    set out [output_of $cell]
    if {$out eq "" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    set name eco_drive_[incr ::eco_cells]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set driven [odb::dbNet_create $::block ${name}_net]
    $driven setSigType [$net getSigType]
    foreach pin [input_loads $net] {
      $pin disconnect
      $pin connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    lassign [$cell getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr done
  }
  return $done
}

# A driver within the margin of its capacitance limit takes the next size where there is one: the
# library's limit grows with drive (0.3 pF for each unit, sg13g2_sdfrbpq_1 0.3 pF, _2 0.6 pF).
# A gate of one size only has the loads split into two groups that lie together, each behind a
# buffer between the driver and the group's centre. A net keeps its extracted wire in the timer
# until it is routed again, so a driver is split only once.
proc sizable {cells} {
  lmap cell $cells { expr {[stronger_master $cell] ne "NULL" ? $cell : [continue]} }
}
proc unsizable {cells} {
  lmap cell $cells { expr {[stronger_master $cell] eq "NULL" ? $cell : [continue]} }
}

# Where the straight line from a driver to the loads crosses an SRAM, the route goes round the
# macro: a split buffer placed halfway was legalised on the far side of the line buffer SRAM
# u_refresh.u_buf_b.u_sram, and the sg13g2_o21ai_1 that drove it through 163 fF of routed wire
# gave 2.77 ns of slew (runs/r17). Such a buffer stands beside the driver, so that it drives the
# detour. The line is sampled every 5 um against the macros' outlines.
proc macro_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
proc crosses_macro {x0 y0 x1 y1} {
  set steps [expr {int(hypot($x1 - $x0, $y1 - $y0) / (5.0 * [$::block getDbUnitsPerMicron])) + 1}]
  for {set i 1} {$i < $steps} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
    foreach box $::macro_boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
    }
  }
  return 0
}
set macro_boxes [macro_boxes]
set beside_driver 0

# A sg13g2_buf_4 halfway between the driver at x0 y0 and the centre of the loads it takes over,
# or beside the driver where the line between them crosses a macro.
proc halfway_buffer {net loads name x0 y0} {
  lassign [centre $loads] x y
  if {[crosses_macro $x0 $y0 $x $y]} {
    incr ::beside_driver
    buffer_loads $net $loads sg13g2_buf_4 $name ${name}_net $x0 $y0
  } else {
    buffer_loads $net $loads sg13g2_buf_4 $name ${name}_net \
      [expr {($x0 + $x) / 2}] [expr {($y0 + $y) / 2}]
  }
}
proc split_loads {cells} {
  set done 0
  foreach cell $cells {
    set out [output_of $cell]
    if {$out eq "" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $::split_nets [$net getName]]} continue
    set loads [input_loads $net]
    if {![llength $loads]} continue
    dict set ::split_nets [$net getName] 1
    lassign [$cell getLocation] x0 y0
    foreach group [bisect $loads [expr {max(1, ([llength $loads] + 1) / 2)}]] {
      set name eco_split_[incr ::eco_cells]
      halfway_buffer $net $group $name $x0 $y0
      incr done
    }
  }
  return $done
}
set split_nets [dict create]

# LONG NETS ON CRITICAL PATHS
# A weak gate that drives a load far away is at the mercy of the new route: a sg13g2_nand2_2
# 1.39 mm from its only load read under the capacitance margin on the first route and 328 fF
# after the ECO's, 1.2 ns of delay, which left setup at -0.045 ns (runs/r17). Where a driver of
# drive 1 or 2 has a load over reach um away and less than the given setup slack at the slow
# corner, its loads beyond half of reach go, in groups of at most 8 that span at most 200 um,
# behind a sg13g2_buf_4 halfway between the driver and the group's centre.
proc repeat_long_nets {reach slack_limit} {
  set unit [$::block getDbUnitsPerMicron]
  set done 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $::split_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock] || [$master isPad] || ![regexp {_(1|2)$} [$master getName]]} continue
    lassign [$cell getLocation] x0 y0
    set far 0
    set distant {}
    foreach pin [input_loads $net] {
      lassign [[$pin getInst] getLocation] x y
      set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $unit}]
      set far [expr {max($far, $distance)}]
      if {$distance > $reach / 2.0} { lappend distant $pin }
    }
    if {$far <= $reach} continue
    set pin [get_pins "[$cell getName]/[[$driver getMTerm] getName]"]
    if {[get_property $pin slack_max] >= $slack_limit} continue
    dict set ::split_nets [$net getName] 1
    foreach group [bisect $distant 8 [expr {200 * $unit}]] {
      set name eco_repeat_[incr ::eco_cells]
      halfway_buffer $net $group $name $x0 $y0
      incr done
    }
  }
  return $done
}

# SRAM OUTPUTS
# Sign-off holds an SRAM output to the largest load of its delay tables, 64 fF. An output whose
# extracted net already carries more than 40 fF, where a new route may add more, gets a buffer
# at its pin that drives the old loads.
proc sram_output_buffers {threshold} {
  set made 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set loads [input_loads $net]
      if {![llength $loads]} continue
      set sta_net [get_nets [$net getName]]
      if {[$sta_net capacitance slow max] * 1e15 <= $threshold} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [$inst getLocation] x y }
      set name eco_sram_[incr ::eco_cells]
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] $name]
      set out [odb::dbNet_create $::block ${name}_net]
      foreach pin $loads {
        $pin disconnect
        $pin connect $out
      }
      [$buffer findITerm A] connect $net
      [output_of $buffer] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr made
    }
  }
  return $made
}

# SRAM INPUTS
# An SRAM input pin is held to 0.595 ns of slew at the slow corner. A sg13g2_buf_2 that repair
# placed across the SRAM from its pin was legalised 189 um further away and drove A_DIN[42] of
# u_slice4 round the macro at 1.23 ns (wire22956, runs/r18). After the last legalisation, an
# SRAM input driven by a cell of drive 1 or 2 from over reach um away gets a sg13g2_buf_4 at its
# pin, and the weak driver keeps only the long wire, under its own 2.5 ns limit.
proc sram_input_buffers {reach} {
  set unit [$::block getDbUnitsPerMicron]
  set made 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [$master isPad] || ![regexp {_(1|2)$} [$master getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [$inst getLocation] x y }
      lassign [$cell getLocation] x0 y0
      if {abs($x - $x0) + abs($y - $y0) <= $reach * $unit} continue
      set name eco_sram_in_[incr ::eco_cells]
      buffer_loads $net [list $iterm] sg13g2_buf_4 $name ${name}_net $x $y
      incr made
    }
  }
  return $made
}

# Buffers and inverters whose extracted load is within a quarter of their capacitance limit take
# the next size, since the new route may lengthen their nets. The limit of an IHP buffer or
# inverter is 0.3 pF for each unit of drive at the slow corner.
proc near_limit_buffers {fraction} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive]} continue
    set out [output_of $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[[$out getNet] getSigType] ne "SIGNAL"} continue
    set load [[get_nets [[$out getNet] getName]] capacitance slow max]
    if {$load * 1e12 > $fraction * 0.3 * $drive} { lappend cells $inst }
  }
  return $cells
}

# The places of the cells that detailed_placement found no site for, read from its markers. The
# log cannot be used: the logger prints a message at most 1,000 times in a session, so DPL-0035
# lists no cell at all once earlier placements have used them up.
proc place_free_cells {args} {
  if {![catch {detailed_placement {*}$args} message]} { return {} }
  set points {}
  set tool [$::block findMarkerCategory DPL]
  if {$message eq "DPL-0036" && $tool ne "NULL"} {
    set category [$tool findMarkerCategory Placement_failures]
    if {$category ne "NULL"} {
      foreach marker [$category getMarkers] {
        set box [$marker getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  if {![llength $points]} { error "legalisation: $message" }
  return $points
}

# Cells that kept their master and place are locked, so that only new and resized cells move.
# A new cell that finds no site within the placer's default reach (500 sites, 100 rows) fails the
# whole placement (DPL-0036): two hold buffers in runs/r16, and the first legalisation of both
# trials and the release run in runs/r18. The placement is then repeated with the untouched cells
# still locked and a reach of a millimetre, and then with the locked cells within 50 um, and then
# 200 um, of the cells left over freed. If cells are still left, the stage stops: freeing every
# cell would move routed cells all over the core. The log names the cells that moved furthest.
proc legalize {places} {
  set locked {}
  set free {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] \
        && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
      dict set free $name [$inst getLocation]
    }
  }
  set left [place_free_cells]
  if {[llength $left]} {
    tally legalise_retries 1
    puts "legalised: [llength $left] cells found no site, again with a reach of 1 mm"
    set left [place_free_cells -max_displacement {1000 1000}]
  }

  set unit [$::block getDbUnitsPerMicron]
  foreach window {50 200} {
    if {![llength $left]} break
    # The cells left over in bins of the window's size, so that each locked cell is compared
    # only with those in its own and the eight bins around it.
    set size [expr {$window * $unit}]
    set bins [dict create]
    foreach point [lsort -unique $left] {
      lassign $point x y
      dict lappend bins [list [expr {$x / $size}] [expr {$y / $size}]] $point
    }
    set still {}
    set unlocked 0
    foreach inst $locked {
      lassign [$inst getLocation] x y
      set inside 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set bin [list [expr {$x / $size + $dx}] [expr {$y / $size + $dy}]]
          if {![dict exists $bins $bin]} continue
          foreach point [dict get $bins $bin] {
            lassign $point x0 y0
            if {abs($x - $x0) <= $size && abs($y - $y0) <= $size} { set inside 1 }
          }
        }
      }
      if {$inside} {
        $inst setPlacementStatus PLACED
        dict set free [$inst getName] [list $x $y]
        incr unlocked
      } else {
        lappend still $inst
      }
    }
    set locked $still
    puts "legalised: [llength $left] cells found no site, again with\
      [tally cells_unlocked $unlocked] locked cells within $window um of them freed"
    set left [place_free_cells -max_displacement {1000 1000}]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength $left]} {
    set where [lmap point [lrange [lsort -unique $left] 0 4] {
      format "%.1f %.1f" {*}[lmap value $point {expr {double($value) / $unit}}]
    }]
    error "legalisation: no site for [llength $left] cells with the locked cells within 200 um\
      freed, at [join $where {, }] um"
  }

  check_placement
  set moves {}
  dict for {name from} $free {
    lassign $from x0 y0
    lassign [[$::block findInst $name] getLocation] x1 y1
    lappend moves [list $name [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $unit}]]
  }
  foreach move [lrange [lsort -real -decreasing -index 1 $moves] 0 9] {
    puts [format "legalised: %s moved %.1f um" {*}$move]
  }
}

if {$phase eq "edit"} {
  # BEFORE
  extract eco_before
  extracted_nets
  summary "routed"
  report_checks -path_delay min -group_path_count 5 -format end -digits 3
  report_checks -path_delay max -group_path_count 5 -format end -digits 3

  set places_before [inst_places]
  remove_fillers

  routing_resources
  global_route -start_incremental

  foreach name {
    hold_buffers setup_added setup_resized setup_removed design_buffers design_resized
    capacitance_upsized near_limit_upsized slew_upsized slew_buffers split_buffers repeaters
    beside_driver clones leaf_buffers clock_slew_upsized link_delay_cells link_hold_buffers
    link_early_cells panel_delay_cells sram_output_buffers sram_input_buffers legalise_retries
    cells_unlocked
  } {
    dict set counts $name 0
  }
  set ::eco_cells 0
  puts "eco: [tally clones [split_fanout 8]] buffer and inverter clones for fanout"
  puts "eco: [tally leaf_buffers [leaf_strays 8]] leaf buffers for registers on trunk nets"
  puts "eco: [tally link_delay_cells [link_port_delays]] delay cells taken off the link port\
    registers"
  puts "eco: [tally sram_output_buffers [sram_output_buffers 40]] buffers at SRAM outputs"
  estimate_new_nets
  puts "eco: [tally clock_slew_upsized [mend_clock_slew 0.12]] tree buffers upsized for the\
    clock-pin slew"
  summary "after the clock edits"

  # REPAIR
  # Margins for what the new route moves: up to 0.17 ns of slack on a repaired path (0.13 ns at
  # runs/r17, where a margin of 0.1 left setup at -0.029 ns), and a fifth of a net's slew and
  # capacitance. Hold takes 0.15 ns on registers and 0.05 ns on SRAM pins, whose early clock
  # leaves most of them far from the limit (HOLD MARGINS in flow/session.tcl).
  set setup_margin 0.2
  puts "eco: hold margins on [hold_margins 0.15 0.05] register clock pins"
  set electrical_margin 20
  set unsizable_slew_margin 30
  # Capacitance takes a wider margin: of the 977 nets at 150 to 240 fF on the first route, the
  # ECO's new route read up to 1.69 times as much, and register outputs went from under 195 fF
  # to over 300 (u_slice6.rdata[55]_reg/Q 306 fF, runs/r17). At 45% a 300 fF pin is mended
  # from 165 fF.
  set capacitance_margin 45
  proc repair_slack {} {
    set before [inst_masters]
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
    lassign [changes $before] added resized removed
    puts "eco: setup repair added [tally setup_added $added], resized\
      [tally setup_resized $resized] and removed [tally setup_removed $removed] cells"
    set before [inst_masters]
    repair_timing -hold -hold_margin 0 -max_buffer_percent 10
    puts "eco: [tally hold_buffers [lindex [changes $before] 0]] hold buffers"
  }
  proc repair_electrical {} {
    set before [inst_masters]
    repair_design -slew_margin $::electrical_margin -cap_margin $::capacitance_margin
    lassign [changes $before] added resized
    puts "eco: repair_design added [tally design_buffers $added] and resized\
      [tally design_resized $resized] cells"
    # repair_design's own buffers carry no wire until estimated: one that drove loads 1.78 mm
    # apart was read without it and routed at 301.5 fF (wire22706, runs/r17).
    estimate_new_nets
    set loaded [over_limit_drivers $::capacitance_margin max_capacitance]
    set unsizable [unsizable $loaded]
    puts "eco: [tally capacitance_upsized [upsize [sizable $loaded]]] drivers near the\
      capacitance limit upsized"
    puts "eco: [tally split_buffers [split_loads $unsizable]] buffers for one-size drivers near\
      the capacitance limit"
    puts "eco: $::beside_driver split buffers and repeaters so far beside their driver"
    puts "eco: [tally repeaters [repeat_long_nets 800 0.5]] buffers on long nets of weak drivers\
      on critical paths"
    set slow [lmap cell [over_limit_drivers $::electrical_margin max_slew] {
      expr {$cell in $loaded ? [continue] : $cell}
    }]
    # A gate of one size only takes a buffer within a wider margin: sg13g2_o21ai_1 driving
    # 670 um passed the ECO and read 2.576 ns at sign-off against its limit of 2.507 (runs/r19).
    set weak [lmap cell [unsizable [over_limit_drivers $::unsizable_slew_margin max_slew]] {
      expr {$cell in $loaded ? [continue] : $cell}
    }]
    puts "eco: [tally slew_buffers [buffer_unsizable $weak]] one-size drivers near the slew limit\
      buffered"
    puts "eco: [tally slew_upsized [upsize $slow]] drivers over the slew limit upsized"
  }
  repair_electrical
  puts "eco: [tally near_limit_upsized [upsize [near_limit_buffers 0.6]]] buffers near their\
    capacitance limit upsized"
  repair_slack
  summary "after repair, before routing"

  # PLACEMENT
  # Legalising moves the new cells, some of them far from where they were estimated (a hold buffer
  # by 634 um, which then drove an SRAM input at 2.0 ns of slew, runs/r16), so their nets are
  # estimated again, slew, capacitance, clock-pin slew, hold and setup repaired once more, and the
  # cells that this adds are legalised in turn.
  legalize $places_before
  estimate_new_nets
  summary "after legalisation"
  set places_legal [inst_places]
  repair_electrical
  puts "eco: [tally clock_slew_upsized [mend_clock_slew 0.10]] tree buffers upsized for the\
    clock-pin slew"
  estimate_new_nets
  # After every clock edit: the tree buffers upsized for slew and the leaf buffers move the
  # clock's mean by up to 0.9 ns (4.939 ns before the edits, 4.072 at sign-off, runs/r17).
  puts "eco: [tally panel_delay_cells [panel_port_delays]] delay cells changed above the panel\
    output registers"
  puts "eco: [tally link_early_cells [link_early_leaves]] delay cells above early link port\
    registers"
  repair_slack
  legalize $places_legal
  estimate_new_nets
  set places_last [inst_places]
  puts "eco: [tally sram_input_buffers [sram_input_buffers 300]] buffers at SRAM inputs with a\
    weak driver far away"
  legalize $places_last
  estimate_new_nets
  summary "after the second repair"
  panel_spread [panel_registers]

  dict set counts beside_driver $beside_driver

  # ECO_STOP=1 ends the run here, with the electrical report, to judge edits before routing.
  if {[info exists ::env(ECO_STOP)]} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  } else {
    global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
    save_stage eco_placed
  }
  report_counts edit
  exit
}

# DETAILED ROUTE
# The router, given the routed wires of the untouched nets, stopped on nets at the SRAM and pad
# pins, which lie off the routing grid, whose paths it read with a diagonal step (DRT-1010); with
# those nets taken up as well, its first pass counted over 500,000 violations. Every net is
# therefore routed again, on its guides from the global route.
proc eco_route {} {
  set taken 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  puts "eco: wires of [tally nets_rerouted $taken] nets taken up"
  detailed_route -droute_end_iter 64 -or_seed 42 -output_drc $::build_dir/eco_drc.rpt -verbose 1
}
routing_resources
eco_route
check_antennas -report_file $build_dir/antenna_eco.rpt
set violations [ant::antenna_violation_count]
puts "antennas after the ECO route: $violations nets"
# Up to five rounds of diodes, each followed by the router on the nets it changed. Each round's
# route moves other wires, so the count does not fall steadily: 122, 8, 2 and 4 nets after three
# rounds, where the diodes of a long net stood at other gates than the one that then broke the
# rule (runs/r18).
set before [inst_masters]
for {set round 1} {$violations && $round <= 5} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -droute_end_iter 64 -or_seed 42 -output_drc $build_dir/eco_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/antenna_eco.rpt
  set violations [ant::antenna_violation_count]
  puts "antennas after repair round $round: $violations nets"
}
dict set counts antenna_rounds [expr {$round - 1}]
dict set counts antenna_diodes [lindex [changes $before] 0]
dict set counts antenna_nets $violations

save_stage eco_routed

# FILL
# Widest fill cells first: sg13g2_fill_8 is 28.8% Activ, sg13g2_fill_2 21.5%. With only the two
# narrow ones, five 800 um windows where the rows hold few cells had 21.5% to 24.7% Activ
# (AFil.g2 asks for 25%, runs/r14); the fill in the GDS keeps off all cells, fill cells too. No
# decap cells: they leak, and break the Metal1 spacing rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
puts "eco: [tally routing_violations [detailed_route_num_drvs]] routing violations"

# The database is saved before the extraction, which drops the router's patches: saved after
# it, the sign-off's routing check counted 19,568 Min_Area markers (runs/r14).
save_stage eco

# AFTER
extract eco_after
summary "after the ECO"
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_counts route
