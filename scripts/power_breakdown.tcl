source scripts/power_setup.tcl

# WORKLOADS
set workloads [dict create]
foreach item $::env(POWER_WORKLOADS) {
  lassign [split $item =] name saif
  dict set workloads $name $saif
}
if {[dict size $workloads] == 0} {
  error "no workloads given"
}

# BREAKDOWN_OMIT names a class whose cells are left out of the sums. It exists to show that
# the comparison with the design total catches a class the classifier has lost.
set omitted [expr {[info exists ::env(BREAKDOWN_OMIT)] ? $::env(BREAKDOWN_OMIT) : ""}]
set classes {tree_buffer clock_gate tree_delay flop hold_delay other}
set class_titles {tree_buffer "tree buf" clock_gate "clk gate" tree_delay "tree dly" flop flops \
  hold_delay "hold dly" other other}
if {$omitted ne "" && $omitted ni $classes} {
  error "BREAKDOWN_OMIT=$omitted is not one of $classes"
}

proc lookup {table key default} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}

# CLOCK NETWORK
# A pin belongs to the clock network when the timing graph propagates a clock to it
# (sta::is_clock, after the clocks of the functional constraints). An output pin on the network
# makes its cell a clock-tree cell, whatever its name, and a flop's clock pin is the input
# that the network reaches. The database's CLOCK net type is only counted against it.
proc output_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "output"} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc clock_inputs {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "input" && [sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc driver_inst {db_net} {
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# UNITS
# Synthesis flattened the core, so most combinational cells carry a bare number. A cell takes
# the unit of its own name (name_unit in flow/setup.tcl), else of its output net's name, else of
# the nearest named cell in its fanout, else of its drivers.

# CLASSIFICATION
set clock_gate_pattern {^sg13g2_(s?lgcp)}
set flop_pattern {^sg13g2_(s?dfrbp|dllrq)}
set buffer_pattern {^sg13g2_(buf|inv)_}
set delay_pattern {^sg13g2_dlygate}

set cells {}
set class_of [dict create]
set unit_of [dict create]
set sta_inst [dict create]
set excluded [dict create]
set clock_type_disagree 0
set clock_named_data 0
set other_on_clock [dict create]
set signal_pins [dict create]

foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set master_name [$master getName]
  if {[$master isPad] || [$master isBlock] || [$master isCover]} {
    dict incr excluded [$master getType]
    set unit [name_unit [$db_inst getName]]
    if {[$master isBlock] && $unit ne ""} {
      dict set unit_of $db_inst $unit
    }
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr excluded "no Liberty"
    continue
  }
  if {![dict exists $signal_pins $master_name]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    dict set signal_pins $master_name $count
  }
  if {[dict get $signal_pins $master_name] == 0} {
    dict incr excluded filler
    continue
  }
  set name [$db_inst getName]

  set on_clock 0
  set output_net NULL
  foreach pin [output_pins $inst] {
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net eq "NULL"} continue
    set output_net $db_net
    set is_clock [sta::is_clock $pin]
    if {$is_clock} {
      set on_clock 1
    }
    if {$is_clock != ([$db_net getSigType] eq "CLOCK")} {
      incr clock_type_disagree
    }
  }

  if {[regexp $clock_gate_pattern $master_name]} {
    set class clock_gate
  } elseif {[regexp $flop_pattern $master_name]} {
    set class flop
  } elseif {[regexp $delay_pattern $master_name]} {
    set class [expr {$on_clock ? "tree_delay" : "hold_delay"}]
  } elseif {$on_clock && [regexp $buffer_pattern $master_name]} {
    set class tree_buffer
  } else {
    set class other
    if {$on_clock} {
      dict incr other_on_clock $master_name
    }
  }
  if {!$on_clock && [regexp {^(clkbuf|clkdelay|eco_leaf|eco_clone)_} $name]} {
    incr clock_named_data
  }

  set unit [name_unit $name]
  if {$unit eq "" && $output_net ne "NULL" && $class ni {tree_buffer tree_delay}} {
    set unit [name_unit [$output_net getName]]
  }
  lappend cells $db_inst
  dict set class_of $db_inst $class
  dict set sta_inst $db_inst $inst
  if {$unit ne ""} {
    dict set unit_of $db_inst $unit
  }
}
if {[llength $cells] == 0} {
  error "no standard cell classified"
}
puts "breakdown: [llength $cells] cells classified, [dict size $unit_of] with a unit by name"

# Unnamed logic takes the unit of the nearest named cell or SRAM it drives, then of its
# drivers.
set queue [dict keys $unit_of]
while {[llength $queue] > 0} {
  set next {}
  foreach db_inst $queue {
    set unit [dict get $unit_of $db_inst]
    foreach iterm [$db_inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set db_net [$iterm getNet]
      if {$db_net eq "NULL"} continue
      set driver [driver_inst $db_net]
      if {$driver eq "NULL" || [dict exists $unit_of $driver] || ![dict exists $class_of $driver]} continue
      if {[dict get $class_of $driver] ni {other hold_delay}} continue
      dict set unit_of $driver $unit
      lappend next $driver
    }
  }
  set queue $next
}
set changed 1
while {$changed} {
  set changed 0
  foreach db_inst $cells {
    if {[dict exists $unit_of $db_inst] || [dict get $class_of $db_inst] ni {other hold_delay}} continue
    foreach iterm [$db_inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [driver_inst [$iterm getNet]]
      if {$driver ne "NULL" && [dict exists $unit_of $driver]} {
        dict set unit_of $db_inst [dict get $unit_of $driver]
        set changed 1
        break
      }
    }
  }
}
foreach db_inst $cells {
  if {![dict exists $unit_of $db_inst]} {
    set class [dict get $class_of $db_inst]
    dict set unit_of $db_inst [expr {$class in {tree_buffer tree_delay clock_gate} ? "clock tree" : "unassigned"}]
  }
}

# GATED AND UNGATED
# Walking up from a clock net through tree buffers and delay cells ends at a clock gate, a
# pad, a port or another cell. The net below the last cell passed names the domain, and the
# net is gated when that cell is a clock gate.
set source_memo [dict create]
set domain_gated [dict create]
proc net_source {db_net} {
  if {[dict exists $::source_memo $db_net]} {
    return [dict get $::source_memo $db_net]
  }
  set source [list 0 [$db_net getName]]
  set driver [driver_inst $db_net]
  if {$driver ne "NULL" && [dict exists $::class_of $driver]} {
    switch [dict get $::class_of $driver] {
      clock_gate {
        set source [list 1 [$db_net getName]]
      }
      tree_buffer - tree_delay {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [net_source [$iterm getNet]]
            break
          }
        }
      }
    }
  }
  dict set ::source_memo $db_net $source
  dict set ::domain_gated [lindex $source 1] [lindex $source 0]
  return $source
}

set flop_gated [dict create]
set domain_of [dict create]
set tree_counts [dict create]
set tree_masters [dict create]
set input_capacitance [dict create]
set pin_capacitance [dict create]
foreach db_inst $cells {
  set class [dict get $class_of $db_inst]
  if {$class eq "flop"} {
    set pins [clock_inputs [dict get $sta_inst $db_inst]]
    if {[llength $pins] == 0} {
      dict set flop_gated $db_inst unclocked
      continue
    }
    lassign [net_source [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] gated domain
    dict set flop_gated $db_inst [expr {$gated ? "gated" : "ungated"}]
    dict set domain_of $db_inst $domain
  } elseif {$class in {tree_buffer tree_delay clock_gate}} {
    foreach iterm [$db_inst getITerms] {
      set mterm [$iterm getMTerm]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {$class eq "clock_gate" && [$mterm getName] ne "CLK"} continue
      lassign [net_source [$iterm getNet]] gated domain
      set place [expr {$gated ? "below" : "above"}]
      dict set domain_of $db_inst $domain
      dict incr tree_counts "$class $place"
      if {$class eq "tree_buffer"} {
        dict incr tree_masters "$place [[$db_inst getMaster] getName]"
      }
      set key "[[$mterm getMaster] getName]/[$mterm getName]"
      if {![dict exists $pin_capacitance $key]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        if {$lib_pin eq ""} {
          error "no Liberty pin $key"
        }
        dict set pin_capacitance $key [get_property $lib_pin capacitance]
      }
      dict set input_capacitance "$class $place" [expr {[lookup $input_capacitance "$class $place" 0.0] \
        + [dict get $pin_capacitance $key]}]
    }
  }
}

# POWER PER CELL
proc add {dict_name key value} {
  upvar 1 $dict_name table
  dict set table $key [expr {[lookup $table $key 0.0] + $value}]
}

proc mw {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}

set sections {}
set domain_power [dict create]
foreach name [dict keys $workloads] {
  read_activity $name [dict get $workloads $name]
  set scene [sta::cmd_scene]

  # The reference is report_power's total less the SRAMs and pads, at six digits. At the
  # default three digits the idle cell figure moves by up to 0.05 mW, which is 1% of it.
  report_power -format json -digits 6 > $power_dir/$name.breakdown.json
  set channel [open $power_dir/$name.breakdown.json]
  set report [json::json2dict [read $channel]]
  close $channel
  set reference [expr {[dict get $report Total total] - [dict get $report Macro total] - [dict get $report Pad total]}]
  set reference_leakage [expr {[dict get $report Total leakage] - [dict get $report Macro leakage] \
    - [dict get $report Pad leakage]}]

  set by_class [dict create]
  set by_unit [dict create]
  set by_flop [dict create]
  set by_domain [dict create]
  set sum 0.0
  set leakage_sum 0.0
  foreach db_inst $cells {
    set class [dict get $class_of $db_inst]
    if {$class eq $omitted} continue
    lassign [sta::instance_power [dict get $sta_inst $db_inst] $scene] internal switching leakage
    set dynamic [expr {$internal + $switching}]
    set unit [dict get $unit_of $db_inst]
    add by_class "$class dynamic" $dynamic
    add by_class "$class leakage" $leakage
    add by_unit "$unit $class" $dynamic
    add by_unit "$unit leakage" $leakage
    if {[dict exists $domain_of $db_inst]} {
      set domain [dict get $domain_of $db_inst]
      add by_domain "$domain [expr {$class eq "flop" ? "flop" : "tree"}]" [expr {$dynamic + $leakage}]
      if {$class eq "tree_buffer"} {
        set place [expr {[dict get $domain_gated $domain] ? "below" : "above"}]
        add by_class "tree_buffer $place internal" $internal
        add by_class "tree_buffer $place switching" $switching
      }
    }
    if {$class eq "flop"} {
      set group [dict get $flop_gated $db_inst]
      add by_flop "$unit $group power" [expr {$dynamic + $leakage}]
      dict incr by_flop "$unit $group count"
    }
    set sum [expr {$sum + $dynamic + $leakage}]
    set leakage_sum [expr {$leakage_sum + $leakage}]
  }
  set difference [expr {abs($sum - $reference) / $reference}]

  # CLASS TABLE
  set lines [list "== $name" "" "Standard-cell power by class (mW)" ""]
  set header [format "%-12s %9s %9s %9s" class dynamic leakage total]
  lappend lines $header [string repeat - [string length $header]]
  foreach class $classes {
    set dynamic [lookup $by_class "$class dynamic" 0.0]
    set leakage [lookup $by_class "$class leakage" 0.0]
    lappend lines [format "%-12s %9s %9s %9s" [dict get $class_titles $class] [mw $dynamic] [mw $leakage] \
      [mw [expr {$dynamic + $leakage}]]]
  }
  lappend lines [string repeat - [string length $header]] \
    [format "%-12s %9s %9s %9s" sum [mw [expr {$sum - $leakage_sum}]] [mw $leakage_sum] [mw $sum]] \
    [format "%-12s %9s %9s %9s" report_power [mw [expr {$reference - $reference_leakage}]] \
      [mw $reference_leakage] [mw $reference]] \
    "" [format "Sum against report_power: %.3f%% apart" [expr {100.0 * $difference}]] \
    "" "Tree buffers above and below the clock gates (mW)" ""
  set header [format "%-12s %9s %9s %9s" place internal switching dynamic]
  lappend lines $header [string repeat - [string length $header]]
  foreach place {above below} {
    set internal [lookup $by_class "tree_buffer $place internal" 0.0]
    set switching [lookup $by_class "tree_buffer $place switching" 0.0]
    lappend lines [format "%-12s %9s %9s %9s" $place [mw $internal] [mw $switching] \
      [mw [expr {$internal + $switching}]]]
  }
  lappend lines ""

  # UNIT TABLE
  lappend lines "Dynamic power by unit and class, leakage of all classes (mW)" ""
  set header [format "%-22s" unit]
  foreach class $classes {
    append header [format " %9s" [dict get $class_titles $class]]
  }
  append header [format " %9s %9s" leakage total]
  lappend lines $header [string repeat - [string length $header]]
  set units [lsort -unique [dict values $unit_of]]
  foreach unit $units {
    set row [format "%-22s" $unit]
    set total 0.0
    foreach class [concat $classes leakage] {
      set value [lookup $by_unit "$unit $class" 0.0]
      set total [expr {$total + $value}]
      append row [format " %9s" [mw $value]]
    }
    append row [format " %9s" [mw $total]]
    lappend lines $row
  }
  lappend lines ""

  # FLOP TABLE
  lappend lines "Flops by clock source, count and power with leakage (mW)" ""
  set header [format "%-22s %8s %9s %8s %9s" unit gated "mW" ungated "mW"]
  lappend lines $header [string repeat - [string length $header]]
  foreach unit $units {
    set gated [lookup $by_flop "$unit gated count" 0]
    set ungated [lookup $by_flop "$unit ungated count" 0]
    if {$gated + $ungated == 0} continue
    lappend lines [format "%-22s %8d %9s %8d %9s" $unit $gated [mw [lookup $by_flop "$unit gated power" 0.0]] \
      $ungated [mw [lookup $by_flop "$unit ungated power" 0.0]]]
  }
  lappend lines ""
  lappend sections [join $lines "\n"]
  dict set domain_power $name $by_domain

  if {$difference > 0.01} {
    set channel [open $power_dir/breakdown.txt w]
    puts $channel [join $sections "\n"]
    close $channel
    puts [join $sections "\n"]
    error "$name: classified cells sum to [mw $sum] mW, report_power gives [mw $reference] mW"
  }
}

# CLOCK DOMAINS
# A domain is the tree below one clock gate, or below a clock root down to its first gates.
# Its tree power holds the buffers and delay cells inside it and the gates it feeds.
set sort_by [expr {[dict exists $workloads idle] ? "idle" : [lindex [dict keys $workloads] 0]}]
set rows {}
foreach domain [dict keys $domain_gated] {
  lappend rows [list $domain [lookup [dict get $domain_power $sort_by] "$domain tree" 0.0]]
}
set rows [lsort -real -decreasing -index 1 $rows]
set shown 30
set lines [list "Clock domains by $sort_by tree power, the first $shown of [llength $rows] (mW)" ""]
set header [format "%-34s %5s %6s" domain gated flops]
foreach name [dict keys $workloads] {
  append header [format " %12s %12s" "$name tree" "$name flops"]
}
lappend lines $header [string repeat - [string length $header]]
set flop_count [dict create]
dict for {db_inst domain} $domain_of {
  if {[dict get $class_of $db_inst] eq "flop"} {
    dict incr flop_count $domain
  }
}
set rest [dict create]
foreach row $rows {
  set domain [lindex $row 0]
  if {[incr shown -1] >= 0} {
    set line [format "%-34s %5s %6d" $domain [expr {[dict get $domain_gated $domain] ? "yes" : "no"}] \
      [lookup $flop_count $domain 0]]
    foreach name [dict keys $workloads] {
      foreach kind {tree flop} {
        append line [format " %12s" [mw [lookup [dict get $domain_power $name] "$domain $kind" 0.0]]]
      }
    }
    lappend lines $line
  } else {
    dict incr rest count
    dict incr rest flops [lookup $flop_count $domain 0]
    foreach name [dict keys $workloads] {
      foreach kind {tree flop} {
        add rest "$name $kind" [lookup [dict get $domain_power $name] "$domain $kind" 0.0]
      }
    }
  }
}
if {[dict exists $rest count]} {
  set line [format "%-34s %5s %6d" "[dict get $rest count] more domains" "" [dict get $rest flops]]
  foreach name [dict keys $workloads] {
    foreach kind {tree flop} {
      append line [format " %12s" [mw [dict get $rest "$name $kind"]]]
    }
  }
  lappend lines $line
}
lappend lines ""
lappend sections [join $lines "\n"]

# CLOCK TREE
set unclocked [llength [lsearch -all [dict values $flop_gated] unclocked]]
set lines [list "Clock tree" ""]
set header [format "%-12s %7s %7s %10s %10s" class above below "above pF" "below pF"]
lappend lines $header [string repeat - [string length $header]]
foreach class {tree_buffer tree_delay clock_gate} {
  lappend lines [format "%-12s %7d %7d %10.3f %10.3f" [dict get $class_titles $class] \
    [lookup $tree_counts "$class above" 0] [lookup $tree_counts "$class below" 0] \
    [lookup $input_capacitance "$class above" 0.0] [lookup $input_capacitance "$class below" 0.0]]
}
lappend lines "" \
  "Above and below count the cells whose clock input is reached through no clock gate and through" \
  "one, and add up the Liberty capacitance of that input. Tree buffers by cell:" ""
foreach key [lsort [dict keys $tree_masters]] {
  lappend lines [format "  %-6s %-16s %5d" {*}$key [dict get $tree_masters $key]]
}
lappend lines "" \
  "Output pins on the clock network whose net type is not CLOCK, or the reverse: $clock_type_disagree" \
  "Cells named as clock-tree cells that drive data: $clock_named_data" \
  "Other cells driving the clock network: [expr {[dict size $other_on_clock] ? $other_on_clock : "none"}]" \
  "Flops that no clock reaches: $unclocked" \
  "Instances left out: $excluded"
lappend sections [join $lines "\n"]

set header [list "database: $power_db" "parasitics: $parasitics" "corner: typ_1p20V_25C, pads and SRAMs excluded" ""]
set channel [open $power_dir/breakdown.txt w]
puts $channel [join [concat $header $sections] "\n"]
close $channel
puts [join [concat $header $sections] "\n"]
