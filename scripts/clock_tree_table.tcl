# TREE WALK
# The tree is walked in the database from the core_clk pad. A tree cell is a buffer, inverter,
# delay cell or clock gate reached on its clock input, and one that drives no pin is the
# builder's dummy load. A sink is a register's or an SRAM's clock pin. A pin that the walk cannot
# class, and a sink without a core_clk arrival, stop the table.

source flow/setup.tcl
source flow/session.tcl

set part [expr {[info exists ::env(TREE_PART)] && $::env(TREE_PART) ne "" ? $::env(TREE_PART) : "tree"}]
if {$part ni {tree power}} {
  error "clock tree: TREE_PART=$part is neither tree nor power"
}
set tree_db [expr {[info exists ::env(TREE_DB)] && $::env(TREE_DB) ne "" ? $::env(TREE_DB) \
  : "$build_dir/final.odb"}]
if {![file isfile $tree_db] || [file extension $tree_db] ne ".odb"} {
  error "clock tree: no database $tree_db"
}
set tree_dir [expr {[info exists ::env(TREE_DIR)] && $::env(TREE_DIR) ne "" ? $::env(TREE_DIR) \
  : "build/tree/[file rootname [file tail $tree_db]]"}]
file mkdir $tree_dir
set workloads [dict create]
if {[info exists ::env(TREE_WORKLOADS)]} {
  foreach item $::env(TREE_WORKLOADS) {
    if {![regexp {^([A-Za-z0-9_.-]+)=(.+)$} $item -> name saif]} {
      error "clock tree: TREE_WORKLOADS item $item is not name=saif"
    }
    if {![file isfile $saif]} {
      error "clock tree: no SAIF $saif for workload $name"
    }
    dict set workloads $name $saif
  }
}
set tree_min_annotated [expr {[info exists ::env(TREE_MIN_ANNOTATED)] ? $::env(TREE_MIN_ANNOTATED) : ""}]
if {$tree_min_annotated ne "" && (![string is double -strict $tree_min_annotated] \
    || $tree_min_annotated <= 0 || $tree_min_annotated > 1)} {
  error "clock tree: TREE_MIN_ANNOTATED=$tree_min_annotated is not a share between 0 and 1"
}
# The line that names the database in both parts' files, so that the power part can tell that
# tree.txt was written from the same one.
set db_line "database: $tree_db ([clock format [file mtime $tree_db] -format {%Y-%m-%d %H:%M:%S}],\
  [file size $tree_db] bytes)"

# THE WALK
# Fills tree_nets {net {depth gates driver}}, tree_cells {inst {kind net}} (net: the net it
# drives, or for a dummy load or diode the net it loads) and sinks {"inst/pin" {iterm net kind}},
# kind sram or register.
proc is_tree_master {name} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate|s?lgcp_)} $name]
}
proc walk_tree {} {
  set ::tree_nets [dict create]
  set ::tree_cells [dict create]
  set ::sinks [dict create]
  set port [$::block findBTerm core_clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock tree: no core_clk port with a net"
  }
  set pad NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "NULL"} {
    error "clock tree: no input pad on the core_clk port"
  }
  set out [$pad findITerm p2c]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    error "clock tree: the core_clk pad [$pad getName] drives no net"
  }
  set root [$out getNet]
  dict set ::tree_nets $root [list 0 0 $pad]
  set queue [list $root]
  set unknown {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lassign [dict get $::tree_nets $net] depth gates
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      set key "[$inst getName]/$pin"
      if {[$master isBlock]} {
        if {![string match *CLK $pin]} {
          lappend unknown "$key ($master_name)"
          continue
        }
        dict set ::sinks $key [list $iterm $net sram]
      } elseif {[is_tree_master $master_name]} {
        set gate [regexp {lgcp_} $master_name]
        if {$pin ne [expr {$gate ? "CLK" : "A"}]} {
          lappend unknown "$key ($master_name)"
          continue
        }
        set driven [output_of $inst]
        if {$driven eq "" || [$driven getNet] eq "NULL" || ![llength [input_loads [$driven getNet]]]} {
          dict set ::tree_cells $inst [list dummy $net]
          continue
        }
        set driven [$driven getNet]
        if {[dict exists $::tree_nets $driven]} {
          error "clock tree: [$driven getName] is reached twice from the core_clk port"
        }
        if {$gate} {
          set kind gate
        } elseif {[string match clkdelay_* [$inst getName]] || [string match sg13g2_dlygate* $master_name]} {
          set kind delay
        } else {
          set kind buffer
        }
        dict set ::tree_cells $inst [list $kind $driven]
        dict set ::tree_nets $driven [list [expr {$depth + 1}] [expr {$gates + $gate}] $inst]
        lappend queue $driven
      } elseif {[string match sg13g2_antenna* $master_name]} {
        dict set ::tree_cells $inst [list diode $net]
      } elseif {$pin in {CLK GATE GATE_N} && ![$master isPad]} {
        dict set ::sinks $key [list $iterm $net register]
      } else {
        lappend unknown "$key ($master_name)"
      }
    }
  }
  if {[llength $unknown]} {
    error "clock tree: core_clk reaches [llength $unknown] pins that are neither a tree cell's\
      clock input nor a clock pin: [lrange $unknown 0 4]"
  }
  if {![dict size $::sinks]} {
    error "clock tree: the core_clk root net [$root getName] reaches no clock sink"
  }
  # Net classes.
  set ::net_class [dict create]
  dict for {net info} $::tree_nets {
    dict set ::net_class $net [expr {[lindex $info 1] ? "below" : "trunk"}]
  }
  dict for {key info} $::sinks {
    dict set ::net_class [lindex $info 1] leaf
  }
}
set level_classes {trunk below leaf}
set level_titles {trunk trunk below "below gate" leaf leaf}

# A cell's level class, and whether a gate lies above it (a gate lies above its own output).
proc cell_class {inst} {
  return [dict get $::net_class [lindex [dict get $::tree_cells $inst] 1]]
}
proc cell_gated {inst} {
  return [expr {[lindex [dict get $::tree_nets [lindex [dict get $::tree_cells $inst] 1]] 1] > 0}]
}

# min, mean and max of a list, and its length.
proc stats {values} {
  if {![llength $values]} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
}
proc lookup {table key default} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : $default}]
}
proc rule {header} {
  return [string repeat - [string length $header]]
}
proc write_file {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

if {$part eq "tree"} {
  # Nothing of an earlier run is left to be mistaken for this one's.
  file delete -force $tree_dir/tree.txt $tree_dir/tree.spef $tree_dir/power.txt
  source /opt/signoff/sdc.tcl

  # CORNERS
  # The slow corner as the repair stages load it (flow/setup.tcl) and the typical one as the ECO
  # adds it (flow/eco.tcl).
  set corners [dict create slow [dict get $corners slow] typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}]
  # load_corners reads the stage's database from build_dir.
  set build_dir [file dirname $tree_db]
  load_corners [file rootname [file tail $tree_db]]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  walk_tree
  puts "clock tree: [dict size $tree_nets] nets, [dict size $tree_cells] cells, [dict size $sinks] sinks"

  # CONSTRAINTS
  # The functional constraints with the tree built, as the ECO reads them: propagated clocks.
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  # PARASITICS
  # A routed database is extracted as scripts/power_setup.tcl does it; the slow corner reads the
  # capacitance 12% higher, as the ECO and the hand-off views do. An unrouted one is estimated
  # from placement. A database with some of its tree nets routed and some not is refused.
  set routed 0
  dict for {net info} $tree_nets {
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  if {$routed == 0} {
    estimate_parasitics -placement
    set parasitics "estimated from placement (the tree is not routed)"
  } elseif {$routed == [dict size $tree_nets]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $tree_dir/tree.spef
    foreach {corner scale} {slow 1.12 typ 1} {
      exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $tree_dir/tree.spef > $tree_dir/tree_$corner.spef
      if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $tree_dir/tree_$corner.spef} count] || $count != 1} {
        error "clock tree: no capacitance unit line to scale in $tree_dir/tree.spef"
      }
      read_spef -corner $corner $tree_dir/tree_$corner.spef
      file delete $tree_dir/tree_$corner.spef
    }
    set parasitics "extracted (capacitance 1.12 times nominal at slow, nominal at typ)"
  } else {
    error "clock tree: $routed of [dict size $tree_nets] core_clk tree nets are routed"
  }
  puts "clock tree: parasitics $parasitics"

  # ARRIVALS
  # The latency of each register's active edge at each corner, midway between early and late, as
  # the sign-off's clock check measures it (/opt/signoff/sdc.tcl); an SRAM's BIST clock pins
  # clock no register arc, and take the rising edge.
  set arrival [dict create]
  set sta_name [dict create]
  set bist_pin [dict create]
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies core_clk]} {
    error "clock tree: the timer gives core_clk no register latency"
  }
  set not_walked {}
  dict for {pin times} [dict get $latencies core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $sinks $key]} {
      lappend not_walked [get_full_name $pin]
      continue
    }
    dict set arrival $key $times
    dict set sta_name $key [get_full_name $pin]
  }
  if {[llength $not_walked]} {
    error "clock tree: the timer clocks [llength $not_walked] register pins by core_clk that the walk\
      from the port did not reach: [lrange $not_walked 0 4]"
  }
  set untimed {}
  dict for {key info} $sinks {
    if {[dict exists $arrival $key]} continue
    lassign $info iterm net kind
    if {$kind eq "register"} {
      lappend untimed $key
      continue
    }
    set pin [get_pins -quiet $key]
    if {$pin eq ""} {
      error "clock tree: no timing pin for $key"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk]} {
      lappend untimed $key
      continue
    }
    dict set arrival $key [dict get $times core_clk]
    dict set sta_name $key [get_full_name $pin]
    dict set bist_pin $key 1
  }
  if {[llength $untimed]} {
    error "clock tree: [llength $untimed] sinks of the walk have no core_clk arrival in the timer:\
      [lrange $untimed 0 4]"
  }
  proc at {key corner} {
    set times [dict get $::arrival $key]
    if {![dict exists $times $corner]} {
      error "clock tree: no $corner arrival at $key"
    }
    return [expr {[dict get $times $corner] * 1e9}]
  }

  # PORT REGISTERS
  # The registers that drive the panel outputs, and those that capture the link inputs.
  set panel_ports {pix_d* pix_hs pix_vs pix_de}
  set panel_registers [lsort -unique [lmap cell [port_drivers $panel_ports] {
    string cat [$cell getName] /CLK
  }]]
  if {![llength $panel_registers]} {
    error "clock tree: no register drives the panel outputs $panel_ports"
  }
  foreach key $panel_registers {
    if {![dict exists $sinks $key]} {
      error "clock tree: panel output register $key is not on the core_clk tree"
    }
  }
  set link_registers [lmap pin [port_loads {link_d* link_valid}] {
    set inst [$pin getInst]
    expr {[$inst findITerm CLK] ne "NULL" ? "[$inst getName]/CLK" : [continue]}
  }]
  set link_registers [lsort -unique $link_registers]
  if {![llength $link_registers]} {
    error "clock tree: no register captures the link inputs"
  }
  set link_on_core [lmap key $link_registers {expr {[dict exists $sinks $key] ? $key : [continue]}}]

  # SINK CLASSES
  # {class {keys}}; a register's class is gated with its unit, or ungated.
  set classes [dict create]
  set register_keys {}
  set latch_count 0
  dict for {key info} $sinks {
    lassign $info iterm net kind
    if {$kind eq "sram"} {
      dict lappend classes [expr {[dict exists $bist_pin $key] ? "sram bist" : "sram"}] $key
      continue
    }
    lappend register_keys $key
    if {[[$iterm getMTerm] getName] eq "GATE_N"} { incr latch_count }
    if {[lindex [dict get $tree_nets $net] 1] > 0} {
      set name [name_unit [[$iterm getInst] getName]]
      dict lappend classes "unit [expr {$name eq "" ? "(no unit)" : $name}]" $key
      dict lappend classes gated $key
    } else {
      dict lappend classes ungated $key
    }
  }
  dict set classes panel $panel_registers
  dict set classes all $register_keys
  foreach required {sram gated ungated} {
    if {![dict exists $classes $required]} {
      error "clock tree: no $required sink on core_clk"
    }
  }

  set lines {}
  lappend lines "Clock tree of core_clk" $db_line "parasitics: $parasitics"
  dict for {name views} $corners {
    lappend lines [format "corner %-4s cells %s, pads %s, SRAMs %s" $name {*}$views]
  }
  lappend lines \
    "clocks propagated; the tree walked from the core_clk port through its input pad" \
    [format "sinks: %d registers (%d flops, %d lockup latches), %d SRAM clock pins" [llength $register_keys] \
      [expr {[llength $register_keys] - $latch_count}] $latch_count \
      [expr {[dict size $sinks] - [llength $register_keys]}]] ""

  # 1. ARRIVAL
  lappend lines "1. Arrival from the core_clk port (ns), active edge, midway between early and late" ""
  set header [format "%-34s %6s | %8s %7s %7s | %8s %7s %7s" "sink class" count \
    "slow min" mean max "typ min" mean max]
  lappend lines $header [rule $header]
  set rows [list sram "SRAM clock pins, register arcs" "sram bist" "SRAM clock pins, no arc (rise)"]
  foreach class [lsort [dict keys $classes "unit *"]] {
    lappend rows $class "gated, [string range $class 5 end]"
  }
  lappend rows gated "gated registers, all units" ungated "ungated registers" \
    panel "panel output registers" all "all registers"
  set means [dict create]
  foreach {class title} $rows {
    if {![dict exists $classes $class]} continue
    set keys [dict get $classes $class]
    set line [format "%-34s %6d |" $title [llength $keys]]
    foreach corner {slow typ} {
      lassign [stats [lmap key $keys {at $key $corner}]] low mean high
      append line [format " %8.3f %7.3f %7.3f |" $low $mean $high]
      if {$class eq "all"} { dict set means $corner $mean }
    }
    lappend lines [string trimright $line " |"]
  }
  lappend lines "" \
    "Registers are flops and lockup latches, each at its active edge. Gated rows are by the unit" \
    "of the register's name (u_core.<unit>; none for the scan lockup latches and core glue). The" \
    "panel output registers are in their gated or ungated row as well." ""
  foreach corner {slow typ} {
    set values [lmap key $register_keys {list $key [at $key $corner]}]
    set values [lsort -real -index 1 $values]
    lassign [lindex $values 0] early_key early
    lassign [lindex $values end] late_key late
    set flops [lmap value $values {expr {[string match */GATE_N [lindex $value 0]] ? [continue] : $value}}]
    lassign [lindex $flops 0] flop_early_key flop_early
    lassign [lindex $flops end] flop_late_key flop_late
    lappend lines [format "%-4s latest register %s at %.3f ns; spread %.3f ns (earliest %s at %.3f)" \
        $corner [dict get $sta_name $late_key] $late [expr {$late - $early}] \
        [dict get $sta_name $early_key] $early] \
      [format "%-4s latest flop %s at %.3f ns; spread of the flops %.3f ns" \
        $corner [dict get $sta_name $flop_late_key] $flop_late [expr {$flop_late - $flop_early}]]
    set offsets [lmap key $panel_registers {expr {[at $key $corner] - [dict get $means $corner]}}]
    lappend lines [format "%-4s panel output registers %+.3f to %+.3f ns from the register mean %.3f ns" \
        $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [dict get $means $corner]]
  }
  lappend lines "link capture registers: [llength $link_registers] capture link_d*/link_valid,\
    [llength $link_on_core] of them on core_clk, the rest on link_clk"
  foreach key $link_on_core {
    lappend lines [format "  %-40s | %7.3f %7.3f" [dict get $sta_name $key] [at $key slow] [at $key typ]]
  }
  lappend lines ""
  set header [format "%-44s | %7s %7s" "SRAM clock pin" slow typ]
  lappend lines $header [rule $header]
  foreach key [lsort [concat [dict get $classes sram] [lookup $classes "sram bist" {}]]] {
    lappend lines [format "%-44s | %7.3f %7.3f" [dict get $sta_name $key] [at $key slow] [at $key typ]]
  }
  lappend lines ""

  # 2. LEVELS
  lappend lines \
    "2. Tree levels: cells between the input pad and the sink (buffers, inverters, delay cells, gates)" ""
  set header [format "%-34s %6s | %5s %6s %5s" "sink class" count min mean max]
  lappend lines $header [rule $header]
  foreach {class title} {sram "SRAM clock pins" gated "gated registers" ungated "ungated registers"
      panel "panel output registers" all "all registers"} {
    set keys [dict get $classes $class]
    if {$class eq "sram"} { set keys [concat $keys [lookup $classes "sram bist" {}]] }
    set levels [lmap key $keys {lindex [dict get $tree_nets [lindex [dict get $sinks $key] 1]] 0}]
    lassign [stats $levels] low mean high
    lappend lines [format "%-34s %6d | %5d %6.2f %5d" $title [llength $keys] $low $mean $high]
  }
  set two_gates 0
  foreach key [dict get $classes gated] {
    if {[lindex [dict get $tree_nets [lindex [dict get $sinks $key] 1]] 1] > 1} { incr two_gates }
  }
  lappend lines "" \
    "gated registers behind more than one gate: $two_gates of [llength [dict get $classes gated]]" ""

  # 3. TREE CELLS
  set counts [dict create]
  set gated_leaves [dict create]
  set named_delay 0
  dict for {inst info} $tree_cells {
    set kind [lindex $info 0]
    set row [list $kind [[$inst getMaster] getName]]
    dict incr counts "$row [cell_class $inst]"
    dict incr counts "$row total"
    dict incr counts "total [cell_class $inst]"
    dict incr counts "total total"
    if {[cell_class $inst] eq "leaf" && [cell_gated $inst]} { dict incr gated_leaves $row }
    if {$kind eq "delay" && [string match clkdelay_* [$inst getName]]} { incr named_delay }
  }
  lappend lines "3. Tree cells by master and level class" ""
  set header [format "%-8s %-22s | %6s %10s %6s | %6s | %s" kind master trunk "below gate" leaf total \
    "leaves behind a gate"]
  lappend lines $header [rule $header]
  set kinds {buffer "buffer" delay "delay" gate "gate" dummy "dummy" diode "diode"}
  foreach {kind title} $kinds {
    set masters [lsort -dictionary -unique [lmap key [dict keys $counts "$kind *"] {lindex $key 1}]]
    foreach master $masters {
      set row [list $kind $master]
      lappend lines [format "%-8s %-22s | %6d %10d %6d | %6d | %d" $title $master \
        [lookup $counts "$row trunk" 0] [lookup $counts "$row below" 0] [lookup $counts "$row leaf" 0] \
        [lookup $counts "$row total" 0] [lookup $gated_leaves $row 0]]
    }
  }
  lappend lines [rule $header] [format "%-8s %-22s | %6d %10d %6d | %6d |" total "" \
    [lookup $counts "total trunk" 0] [lookup $counts "total below" 0] [lookup $counts "total leaf" 0] \
    [lookup $counts "total total" 0]] "" \
    "buffer: sg13g2_buf_N or sg13g2_inv_N that drives tree pins; delay: the balance's delay cells," \
    "named clkdelay_* ($named_delay of them) or of master sg13g2_dlygate*; gate: clock gates; dummy: a" \
    "buffer or inverter whose output drives no pin; diode: an antenna diode. A cell's class is that of" \
    "the net it drives (a dummy's or diode's, of the net it loads): leaf when that net drives a sink," \
    "below gate when a clock gate lies above it, else trunk." ""

  # 4. WIRE
  # Routed: the centre lines of each net's wire paths, by layer, from the database's wire
  # decoder; vias add no length. Unrouted: the half perimeter of each net's pins.
  proc wire_by_layer {net} {
    set lengths [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set points [dict create]
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set last {}
      } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
        set id [$decoder getJunctionValue]
        if {![dict exists $points $id]} {
          error "clock tree: [$net getName]: wire junction $id names no point"
        }
        set last [dict get $points $id]
      } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          lassign $point x y
          lassign $last x0 y0
          set length [expr {abs($x - $x0) + abs($y - $y0)}]
          dict incr lengths [[$decoder getLayer] getName] $length
        }
        set last $point
        dict set points [$decoder getJunctionId] $point
      } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        if {$last eq ""} {
          error "clock tree: [$net getName]: a via before any point of its path"
        }
        dict set points [$decoder getJunctionId] $last
      }
    }
    rename $decoder ""
    if {![dict size $points]} {
      error "clock tree: the wire of [$net getName] has no point"
    }
    return $lengths
  }
  set wire [dict create]
  set total_dbu 0
  dict for {net info} $tree_nets {
    set class [dict get $net_class $net]
    if {$routed} {
      dict for {layer length} [wire_by_layer $net] {
        dict incr wire "$layer $class" $length
        dict incr wire "$layer total" $length
        dict incr wire "total $class" $length
        incr total_dbu $length
      }
    } else {
      set box [$net getTermBBox]
      set length [expr {[$box dx] + [$box dy]}]
      dict incr wire "total $class" $length
      incr total_dbu $length
    }
  }
  if {$total_dbu <= 0} {
    error "clock tree: the core_clk tree nets have no length"
  }
  dict set wire "total total" $total_dbu
  proc mm {length} { return [format %.3f [expr {double($length) / $::dbu / 1000}]] }
  if {$routed} {
    lappend lines "4. Clock wire by routing layer (mm), [dict size $tree_nets] tree nets,\
      centre lines of the routed wires" ""
    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[dict exists $wire "[$layer getName] total"]} { lappend layers [$layer getName] }
    }
  } else {
    lappend lines "4. Clock wire: not routed. ESTIMATE: sum of the half perimeters of the\
      [dict size $tree_nets] tree nets' pins (mm)" ""
    set layers {}
  }
  set header [format "%-12s | %8s %10s %8s | %8s" layer trunk "below gate" leaf total]
  lappend lines $header [rule $header]
  foreach layer [concat $layers total] {
    set title [expr {$routed || $layer ne "total" ? $layer : "estimate"}]
    set values [lmap class {trunk below leaf total} {mm [lookup $wire "$layer $class" 0]}]
    lappend lines [format "%-12s | %8s %10s %8s | %8s" $title {*}$values]
  }
  lappend lines ""

  # 5. CAPACITANCE
  # Each tree net's pin and wire capacitance at typical, from the timer, added up by the class of
  # the net (that of its driver).
  set scene [sta::find_scene typ]
  set caps [dict create]
  dict for {net info} $tree_nets {
    set timing_net [get_nets -quiet [$net getName]]
    if {$timing_net eq ""} {
      error "clock tree: no timing net for [$net getName]"
    }
    set class [dict get $net_class $net]
    foreach kind {pin wire} {
      set value [$timing_net ${kind}_capacitance $scene max]
      if {![string is double -strict $value]} {
        error "clock tree: [$net getName]: $kind capacitance $value"
      }
      foreach row [list $class total] {
        dict set caps "$row $kind" [expr {[lookup $caps "$row $kind" 0.0] + $value}]
      }
    }
    foreach row [list $class total] { dict incr caps "$row nets" }
  }
  lappend lines "5. Capacitance the tree drives at typ (pF), by level class of the driving cell" ""
  set header [format "%-12s %6s | %8s %8s %8s | %6s" class nets pins wire total "wire %"]
  lappend lines $header [rule $header]
  foreach class [concat $level_classes total] {
    set pin [lookup $caps "$class pin" 0.0]
    set wire_cap [lookup $caps "$class wire" 0.0]
    set total [expr {$pin + $wire_cap}]
    lappend lines [format "%-12s %6d | %8.3f %8.3f %8.3f | %6.1f" [lookup $level_titles $class total] \
      [lookup $caps "$class nets" 0] [expr {$pin * 1e12}] [expr {$wire_cap * 1e12}] [expr {$total * 1e12}] \
      [expr {$total > 0 ? 100 * $wire_cap / $total : 0}]]
  }
  lappend lines "" \
    "pins: the input pins on the nets of that class (tree cells, dummy loads, diodes, sinks);" \
    "wire: [expr {$routed ? "extracted" : "estimated from placement"}]." ""

  write_file $tree_dir/tree.txt [join $lines "\n"]
  puts "clock tree: $tree_dir/tree.txt written"
  if {[dict size $workloads]} {
    puts "clock tree: the power section follows from TREE_PART=power"
  }
} else {
  # POWER
  # The set-up of scripts/power_setup.tcl (typical corner, its extraction or placement
  # estimate, read_activity with its annotation rule), with propagated clocks as in the tree
  # part. A SPEF that the tree part extracted from this database is read instead of a second
  # extraction. TREE_MIN_ANNOTATED lowers the share of pins that a SAIF must annotate, for a
  # database whose tree was rebuilt after the netlist of the simulation: its new tree cells carry
  # propagated activity.
  if {![dict size $workloads]} {
    error "clock tree: TREE_PART=power needs TREE_WORKLOADS"
  }
  file delete -force $tree_dir/power.txt
  set spef ""
  if {[file exists $tree_dir/tree.txt] && [file exists $tree_dir/tree.spef]} {
    set channel [open $tree_dir/tree.txt]
    set text [read $channel]
    close $channel
    if {[lsearch -exact [split $text "\n"] $db_line] >= 0} { set spef $tree_dir/tree.spef }
  }
  set ::clock_tree_built 1
  set ::env(POWER_DB) $tree_db
  set ::env(POWER_DIR) $tree_dir/power
  set ::env(POWER_SPEF) $spef
  file mkdir $tree_dir/power
  source scripts/power_setup.tcl
  if {$tree_min_annotated ne ""} {
    set min_annotated $tree_min_annotated
  }
  walk_tree

  # The timing cell of each tree cell.
  set sta_cell [dict create]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $tree_cells $inst]} { dict set sta_cell $inst $cell }
  }
  if {[dict size $sta_cell] != [dict size $tree_cells]} {
    set missing [expr {[dict size $tree_cells] - [dict size $sta_cell]}]
    error "clock tree: $missing tree cells have no timing cell"
  }
  if {$spef ne ""} {
    set parasitics "extracted by the tree part at nominal capacitance ([file tail $spef])"
  }
  # The output pin of each tree cell that drives tree pins, for the origin of its activity: the
  # SAIF, the clock's own (which the timer gives most pins above the gates), or propagated through
  # the cell (a cell that the simulated netlist did not have).
  set tree_outputs {}
  dict for {inst cell} $sta_cell {
    if {[lindex [dict get $tree_cells $inst] 0] in {dummy diode}} continue
    set iterator [$cell pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[sta::pin_direction $pin] eq "output"} { lappend tree_outputs $pin }
    }
    $iterator finish
  }
  # Power rows: the gates on their own, every other cell by its class and by whether a gate lies
  # above it.
  proc power_row {inst} {
    if {[lindex [dict get $::tree_cells $inst] 0] eq "gate"} { return gate }
    set class [cell_class $inst]
    if {$class eq "leaf"} { return [expr {[cell_gated $inst] ? "leaf below" : "leaf above"}] }
    return $class
  }
  set rows {trunk "trunk" "leaf above" "leaf, no gate above" gate "clock gates" below "below gate"
    "leaf below" "leaf, behind a gate" above "above the gates" under "below the gates" tree "tree"}

  set rule_line [format "annotation rule: a SAIF must annotate at least %.0f%% of the pins" \
    [expr {100 * $min_annotated}]]
  if {$min_annotated < 0.95} {
    append rule_line " (lowered from 95% by TREE_MIN_ANNOTATED)"
  }
  set lines [list "6. Tree power at typ_1p20V_25C (mW), the input pad left out" $db_line \
    "parasitics: $parasitics" $rule_line ""]
  dict for {name saif} $workloads {
    set share [read_activity $name $saif]
    set scene [sta::cmd_scene]
    set power [dict create]
    dict for {inst cell} $sta_cell {
      # {internal switching leakage total}
      set values [sta::instance_power $cell $scene]
      set numbers [lmap value $values {expr {[string is double -strict $value] ? $value : [continue]}}]
      if {[llength $values] != 4 || [llength $numbers] != 4} {
        error "clock tree: power of [$inst getName] reads '$values'"
      }
      set values [lrange $values 0 2]
      set row [power_row $inst]
      set side [expr {$row in {trunk "leaf above"} ? "above" : ($row eq "gate" ? "" : "under")}]
      foreach key [list $row $side tree] {
        if {$key eq ""} continue
        foreach kind {internal switching leakage} value $values {
          dict set power "$key $kind" [expr {[lookup $power "$key $kind" 0.0] + $value}]
        }
        dict incr power "$key cells"
      }
    }
    set origins [dict create]
    foreach pin $tree_outputs {
      set activity [get_property $pin activity]
      if {[llength $activity] != 3} {
        error "clock tree: activity of [get_full_name $pin] reads '$activity'"
      }
      dict incr origins [lindex $activity 2]
    }
    lappend lines \
      [format "%s: %s annotates %.1f%% of the pins" $name [file tail $saif] [expr {100 * $share}]] \
      "activity of the [llength $tree_outputs] tree cell outputs, by origin:\
        [join [lmap {origin count} $origins {string cat "$origin $count"}] {, }]" ""
    set header [format "%-24s %6s | %9s %9s %9s | %9s" class cells internal switching leakage total]
    lappend lines $header [rule $header]
    foreach {row title} $rows {
      if {$row eq "above"} { lappend lines [rule $header] }
      set values [lmap kind {internal switching leakage} {expr {1e3 * [lookup $power "$row $kind" 0.0]}}]
      lappend lines [format "%-24s %6d | %9.3f %9.3f %9.3f | %9.3f" $title [lookup $power "$row cells" 0] \
        {*}$values [tcl::mathop::+ {*}$values]]
    }
    lappend lines ""
  }
  lappend lines "Above the gates: trunk cells and the leaves that no gate lies above; below: the cells" \
    "behind a gate. A cell's switching power is that of the net it drives (its wire and the pins on" \
    "it), so the leaves' holds the sinks' clock pin capacitance; the sinks' internal power is not in" \
    "the tree." ""
  set text [join $lines "\n"]
  write_file $tree_dir/power.txt $text
  if {[file exists $tree_dir/tree.txt]} {
    set channel [open $tree_dir/tree.txt]
    set tree_text [read $channel]
    close $channel
    if {[lsearch -exact [split $tree_text "\n"] $db_line] < 0} {
      error "clock tree: $tree_dir/tree.txt was written from another database; run TREE_PART=tree first"
    }
    # A power section of an earlier run is replaced.
    set at [string first "\n6. Tree power" $tree_text]
    if {$at >= 0} { set tree_text [string range $tree_text 0 $at] }
    write_file $tree_dir/tree.txt "[string trimright $tree_text "\n"]\n\n$text"
    puts "clock tree: power added to $tree_dir/tree.txt"
  }
  puts "clock tree: $tree_dir/power.txt written"
}
