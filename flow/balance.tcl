# CLOCK GATE OUTPUTS
# The weak gate (sg13g2_slgcp_1) must not drive the tree's wire itself. The tree builder puts the
# first buffer of a gated branch at the centre of its registers, so a single buffer is moved beside
# its gate. A unit's gate that feeds two trees (its registers and the gates below it) drove up to
# 1.1 mm of wire, the encoder's at a slew of 0.88 ns (runs/r15), so such a gate gets a buffer of
# its own beside it, which then drives the loads.
proc hug_gates {} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [input_loads $net]
    lassign [$inst getLocation] x y
    set beside [expr {$x + [[$inst getMaster] getWidth]}]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} continue
      $buffer setLocation $beside $y
      incr moved
      continue
    }
    set xs {}
    set ys {}
    foreach pin $loads {
      lassign [[$pin getInst] getLocation] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs $x] - [tcl::mathfunc::min {*}$xs $x] \
      + [tcl::mathfunc::max {*}$ys $y] - [tcl::mathfunc::min {*}$ys $y]) / double([$::block getDbUnitsPerMicron])}]
    if {$span < 50} continue
    set master [expr {$span > 200 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    incr ::balance_count
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] clkgate_$::balance_count]
    set driven [odb::dbNet_create $::block clkgate_net_$::balance_count]
    $driven setSigType CLOCK
    foreach pin $loads {
      $pin disconnect
      $pin connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation $beside $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# TREE ENTRIES
# An entry is a point where a branch of the tree can be delayed as a whole: the clock input of a
# clock gate, or of the root buffer of a register tree that the builder made. Each register
# belongs to the nearest entry above it.
proc clock_entry {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match clkbuf_regs_* [$inst getName]]} {
      return $inst
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc entry_input {inst} {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# A branch's delay goes below its gate where a single buffer or delay cell follows the gate, so
# that it stops with the gate: above it, the delay cells would run in idle too. A gate whose
# enable has less setup slack than the reserve takes the delay above it instead: below it, the
# delay leaves the gate's clock early against the registers that compute the enable, by 1.6 ns
# on the gate that missed setup by 0.17 ns at sign-off (runs/r16).
set enable_reserve 1.0
proc delay_point {inst} {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set slack [get_property [get_pins "[$inst getName]/GATE"] slack_max]
    set net [[$inst findITerm GCLK] getNet]
    set loads [input_loads $net]
    if {$slack >= $::enable_reserve && [llength $loads] == 1} {
      set next [[[lindex $loads 0] getInst] getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$next getName]]} {
        return [lindex $loads 0]
      }
    }
  }
  return [entry_input $inst]
}

# LATENCY BALANCING
# Registers of one clock are brought to about the same latency by delay cells at the highest
# entry whose whole branch lies early, so that no register of the branch passes the target. The
# target is the given quantile of the latencies before balancing, so a few very late registers do
# not set it. Each round inserts at most one cell on an entry and times
# the design again. SRAM clock pins are balanced to the given lead before the target, so that each
# SRAM stays early against the registers that drive its inputs, which is what its input hold
# needs, and its read registers capture that much later.
proc balance_latency {clock quantile tolerance rounds {sram_lead 1.0}} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies] $clock]
    set own [dict create]
    set all {}
    dict for {pin corners} $latencies {
      set value [expr {[lindex [dict values $corners] 0] * 1e9}]
      # By the database's object: a register name with a bus index is escaped there, and was
      # looked up by its timing name until runs/r16, which left every such register out.
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} continue
      if {[[$inst getMaster] isBlock]} {
        regexp {([^/]+)$} [get_full_name $pin] -> pin_name
        set clock_pin [$inst findITerm $pin_name]
        if {$clock_pin eq "NULL"} continue
        set value [expr {$value + $sram_lead}]
      } else {
        lappend all $value
        set clock_pin ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE}} {
            set clock_pin $iterm
            break
          }
        }
      }
      if {$clock_pin eq ""} continue
      set entry [clock_entry $clock_pin]
      if {$entry ne ""} {
        dict lappend own [$entry getName] $value
      }
    }
    if {$round == 1} {
      set sorted [lsort -real $all]
      set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
    }

    # Entry tree and what each branch can take.
    set parent [dict create]
    set children [dict create]
    foreach name [dict keys $own] {
      set node $name
      while {![dict exists $parent $node]} {
        set above [clock_entry [entry_input [$::block findInst $node]]]
        set above_name [expr {$above eq "" ? "" : [$above getName]}]
        dict set parent $node $above_name
        dict lappend children $above_name $node
        if {$above_name eq ""} break
        set node $above_name
      }
    }
    proc ::branch_need {node own children target} {
      set need 1e9
      if {[dict exists $own $node]} {
        set need [expr {$target - [tcl::mathfunc::max {*}[dict get $own $node]]}]
      }
      if {[dict exists $children $node]} {
        foreach child [dict get $children $node] {
          set need [expr {min($need, [::branch_need $child $own $children $target])}]
        }
      }
      return $need
    }

    set waiting [expr {[dict exists $children ""] ? [dict get $children ""] : {}}]
    set changed 0
    while {[llength $waiting]} {
      set waiting [lassign $waiting node]
      set need [::branch_need $node $own $children $target]
      if {$need > $tolerance} {
        if {$need > 0.75} {
          set cell sg13g2_dlygate4sd3_1
        } elseif {$need > 0.3} {
          set cell sg13g2_dlygate4sd1_1
        } else {
          set cell sg13g2_buf_4
        }
        set inst [$::block findInst $node]
        set pin [delay_point $inst]
        incr ::balance_count
        set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] clkdelay_$::balance_count]
        set delayed [odb::dbNet_create $::block clkdelay_net_$::balance_count]
        $delayed setSigType CLOCK
        set source [$pin getNet]
        $pin disconnect
        [$delay findITerm A] connect $source
        [$delay findITerm X] connect $delayed
        $pin connect $delayed
        lassign [$inst getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr inserted
        incr changed
      } elseif {[dict exists $children $node]} {
        lappend waiting {*}[dict get $children $node]
      }
    }
    puts [format "balance %s round %d: target %.3f ns, %d delay cells" $clock $round $target $changed]
    if {!$changed} break
  }
  return $inserted
}
set ::balance_count 0

# FAR SINKS
# The builder's upper buffers drive some sinks directly, far from them: a level-3 buffer of the
# panel output branch drove three registers 1.15 mm away, whose clock pins then saw 195 ps of
# slew and arrived 0.64 ns after the other port registers (runs/r16). Sinks further than reach
# from their tree buffer get a leaf buffer for each group of at most 8 of them that spans at most
# 100 um, at the group's centre. SRAM clock pins are left to the balance. A clock gate is a
# single light pin, so it stays on its tree buffer's wire: behind a leaf buffer of its own it
# came 0.3 to 0.36 ns later (runs/r19).
proc leaf_far_sinks {reach} {
  set unit [$::block getDbUnitsPerMicron]
  set made 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![string match sg13g2_buf* [[$source getMaster] getName]]} continue
    lassign [$source getLocation] source_x source_y
    set far {}
    foreach pin [input_loads $net] {
      set master [[$pin getInst] getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(buf|dlygate|slgcp)} [$master getName]]} continue
      lassign [[$pin getInst] getLocation] x y
      if {abs($x - $source_x) + abs($y - $source_y) > $reach * $unit} {
        lappend far $pin
      }
    }
    foreach group [bisect $far 8 [expr {100 * $unit}]] {
      incr ::balance_count
      buffer_loads $net $group sg13g2_buf_4 clkleaf_$::balance_count clkleaf_net_$::balance_count \
        {*}[centre $group]
      incr made
    }
  }
  return $made
}

# TREE BUFFER SIZES
# The builder gives most of the tree sg13g2_buf_16, whatever it drives, and the tree then drew
# two thirds of the idle power (runs/r16). Each tree buffer takes the smallest size that drives
# its net's estimated load at about 0.1 ns at the slow corner: sg13g2_buf_4 up to 50 fF and
# sg13g2_buf_8 up to 100 fF. The ECO stage mends any sink that reads over 0.12 ns on the
# extracted wires. Every load is read before any buffer is swapped: a swap drops the estimated
# wire of the nets at its pins, and sized in one pass a trunk buffer that drove 263 fF read only
# its pins' load and stayed sg13g2_buf_4, at 0.48 ns a stage (runs/r19).
proc size_tree_buffers {} {
  set chosen {}
  foreach inst [$::block getInsts] {
    if {![regexp {^sg13g2_buf_(4|8|16)$} [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {[$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    set net [get_nets -quiet [[$out getNet] getName]]
    if {$net eq ""} {
      error "no timing net for [[$out getNet] getName]"
    }
    set load [expr {[$net capacitance slow max] * 1e15}]
    lappend chosen $inst [expr {$load <= 50 ? 4 : ($load <= 100 ? 8 : 16)}]
  }
  set sizes [dict create]
  foreach {inst size} $chosen {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    dict incr sizes $size
  }
  return $sizes
}

# LOCKUP LATCHES
# The chains get a lockup latch wherever they pass from one clock branch to another, before the
# branch latencies are known. A latch that hands the bit from a late branch to an early one only
# takes half a cycle from the functional check of the scan input (a trial read -1.27 ns there,
# runs/r16), and its hold needs none, so such latches are taken out again once the tree stands:
# every latch whose next flop is clocked more than the given time before the latch's own branch
# at the slow corner.
proc scan_inputs_of {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SCD" || [string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
        lappend found $pin
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend waiting [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
proc clock_rise {inst pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/$pin"] vertices] 0] rise]
  return [dict get [lindex [dict values $times] 0] slow]
}
proc drop_lockups {lead} {
  worst_slack -max
  set dropped 0
  foreach latch [$::block getInsts] {
    if {![string match scan_lockup_*_* [$latch getName]] || ![string match sg13g2_dllrq* [[$latch getMaster] getName]]} continue
    set launch [clock_rise $latch GATE_N]
    # A latch at the end of a chain drives the scan_out pad and stays.
    set loads [scan_inputs_of [[$latch findITerm Q] getNet]]
    if {[llength $loads] == 0} continue
    if {[llength $loads] > 1} {
      error "[$latch getName] drives [llength $loads] scan inputs"
    }
    set next [[lindex $loads 0] getInst]
    set capture [clock_rise $next [expr {[string match sg13g2_dllrq* [[$next getMaster] getName]] ? "GATE_N" : "CLK"}]]
    if {$capture - $launch >= -$lead * 1e-9} continue
    set source [[$latch findITerm D] getNet]
    set out [[$latch findITerm Q] getNet]
    foreach pin [lmap pin [$out getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] {
      $pin disconnect
      $pin connect $source
    }
    set tie [$::block findInst "[$latch getName]_tie"]
    set reset [[$latch findITerm RESET_B] getNet]
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $out
    if {$tie ne "NULL"} { odb::dbInst_destroy $tie }
    if {$reset ne "NULL" && ![llength [$reset getITerms]]} { odb::dbNet_destroy $reset }
    incr dropped
  }
  return $dropped
}

# THIN LEVELS
# The builder branches its tree in two at each level and buffers each branch point, so that a
# third of its upper buffers drove one or two loads and the tree spent 1.3 mW in them. A buffer
# whose loads fit on its driver's net within the fanout limit, with the merged net's half
# perimeter within span um, is taken out and its loads hang on the driver's net. The root
# buffers of the builder's register trees (clkbuf_regs_*) stay, since the balance delays a
# register tree there.
proc collapse_thin_buffers {limit span} {
  set unit [$::block getDbUnitsPerMicron]
  set removed 0
  while {1} {
    set candidates {}
    foreach inst [$::block getInsts] {
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
      if {[string match clkbuf_regs_* [$inst getName]]} continue
      set out [[$inst findITerm X] getNet]
      set in [[$inst findITerm A] getNet]
      if {$out eq "NULL" || $in eq "NULL" || [$out getSigType] ne "CLOCK"} continue
      set driver [$in getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
      lappend candidates [list $inst [llength [input_loads $out]]]
    }
    set changed 0
    set touched [dict create]
    foreach candidate [lsort -integer -index 1 $candidates] {
      set inst [lindex $candidate 0]
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm X] getNet]
      if {[dict exists $touched [$in getName]]} continue
      set parent [input_loads $in]
      set loads [input_loads $out]
      if {[llength $parent] - 1 + [llength $loads] > $limit} continue
      set xs {}
      set ys {}
      foreach pin [concat $parent $loads [list [$in getFirstOutput]]] {
        if {$pin eq [$inst findITerm A]} continue
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
      if {$perimeter > $span} continue
      dict set touched [$in getName] 1
      foreach pin $loads {
        $pin disconnect
        $pin connect $in
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      incr changed
    }
    if {!$changed} break
  }
  return $removed
}

# GATE PLACES
# The placer puts a clock gate by its enable logic, and the builder then starts the gate's
# branch at the centre of its registers: a unit gate of the encoder sat 0.46 ns of trunk away
# from its branch and a register-group gate 0.38 ns, each reached through a leaf buffer for far
# sinks (runs/r19). Each gate is moved to the centre of its loads before the tree is built, the
# gates lowest in the tree first, so that a unit gate follows its group gates.
proc gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && $depth < 8} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} break
    incr depth
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $depth
}
proc centre_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend gates [list $inst [gate_depth $inst]]
    }
  }
  set moved 0
  foreach entry [lsort -integer -decreasing -index 1 $gates] {
    set inst [lindex $entry 0]
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [input_loads $net]
    if {![llength $loads]} continue
    $inst setLocation {*}[centre $loads]
    incr moved
  }
  return $moved
}
