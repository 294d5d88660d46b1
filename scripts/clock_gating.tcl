source flow/setup.tcl
load_stage place
set minimum_share 90.0

# Walks back from a clock pin and returns the clock port with the gates met, nearest first. Any
# driver other than a buffer, an inverter, a gate or a clock pad stops the walk with an error.
proc trace_clock {pin} {
  set gates {}
  set net [$pin getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "clock path is open"
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $gates]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set input A
    } elseif {$master eq $::gate_cell} {
      lappend gates $inst
      set input CLK
    } elseif {$master eq "sg13g2_IOPadIn"} {
      set input pad
    } else {
      error "[$net getName] is driven by [$inst getName] ($master)"
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "no clock port within 64 cells"
}

# A gate with its enable open or tied high never stops the clock, so it does not count.
proc forced_open {gate} {
  foreach pin {GATE SCE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tiehi [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# FLOPS
# The registers that the Liberty views declare, lockup latches included. SRAMs are left out.
set flops {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}

# TRACING
# RTL gates sit in cg_cell wrappers (instance u_cell). The gates that synthesis added for
# register groups carry generated names.
set total 0
set gated 0
set unit_gated 0
set group_gated 0
set both_gated 0
set untraced {}
set open_gates {}
set free {}
set ports {}
foreach inst $flops {
  incr total
  set name [string map {\\ ""} [$inst getName]]
  set clocks [lmap pin [$inst getITerms] {expr {[[$pin getMTerm] getSigType] eq "CLOCK" ? $pin : [continue]}}]
  if {[llength $clocks] != 1} {
    lappend untraced "$name: [llength $clocks] clock pins"
    continue
  }
  if {[catch {trace_clock [lindex $clocks 0]} result]} {
    lappend untraced "$name: $result"
    continue
  }
  lassign $result port gates
  dict incr ports "$port flops"

  set unit_level 0
  set group_level 0
  set unknown {}
  foreach gate $gates {
    set gate_name [$gate getName]
    if {[forced_open $gate]} {
      dict set open_gates $gate_name 1
    } elseif {[string match *.u_cell $gate_name]} {
      set unit_level 1
    } elseif {[regexp {^_\d+_$} $gate_name]} {
      set group_level 1
    } else {
      lappend unknown $gate_name
    }
  }
  if {[llength $unknown]} {
    lappend untraced "$name: gate [join $unknown ", "] is neither a cg_cell nor a synthesis gate"
    continue
  }

  if {$unit_level || $group_level} {
    dict incr ports "$port gated"
    incr gated
    incr unit_gated $unit_level
    incr group_gated $group_level
    incr both_gated [expr {$unit_level && $group_level}]
    continue
  }

  # A few flops keep a generated name, with nothing to tell their unit.
  set parts [split $name .]
  if {[regexp {^_\d+_$} $name]} {
    set unit unnamed
  } elseif {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  } elseif {[llength $parts] > 1} {
    set unit [join [lrange $parts 0 end-1] .]
  } else {
    set unit top
  }
  set register [expr {$unit in {top unnamed} ? $name : [string range $name [string length $unit.] end]}]
  set register [regsub -all {\[\d+\]} $register ""]
  set register [regsub {_reg$} $register ""]
  dict lappend free $unit $register
}

# REPORT
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
puts [format "%-44s %6d" "flops" $total]
puts [format "%-44s %6d" "behind a gate" $gated]
puts [format "%-44s %6.1f%%" "share" $share]
puts [format "%-44s %6d" "behind a unit gate" $unit_gated]
puts [format "%-44s %6d" "behind a register-group gate" $group_gated]
puts [format "%-44s %6d" "behind both" $both_gated]
puts [format "%-44s %6d" "free-running" [expr {$total - $gated - [llength $untraced]}]]
puts [format "%-44s %6d" "untraced" [llength $untraced]]
puts [format "%-44s %6d" "gates forced open" [dict size $open_gates]]

puts ""
puts [format "%-44s %6s %6s" "clock port" flops gated]
foreach port [lsort -unique [lmap key [dict keys $ports] {lindex $key 0}]] {
  set behind [expr {[dict exists $ports "$port gated"] ? [dict get $ports "$port gated"] : 0}]
  puts [format "  %-42s %6d %6d" $port [dict get $ports "$port flops"] $behind]
}

puts ""
puts "free-running flops by unit"
foreach unit [lsort [dict keys $free]] {
  set registers [dict get $free $unit]
  puts [format "  %-42s %6d" $unit [llength $registers]]
  set counts {}
  foreach register $registers {
    dict incr counts $register
  }
  foreach register [lsort [dict keys $counts]] {
    puts [format "    %-40s %6d" $register [dict get $counts $register]]
  }
}

foreach gate [lsort [dict keys $open_gates]] {
  puts "OPEN $gate"
}
foreach line $untraced {
  puts "UNTRACED $line"
}

# VERDICT
puts ""
set failed 0
if {$total == 0} {
  puts "FAIL no flops found"
  set failed 1
}
if {[llength $untraced]} {
  puts "FAIL [llength $untraced] flops could not be traced to a clock port"
  set failed 1
}
if {$share < $minimum_share} {
  puts [format "FAIL share %.2f%% is under %.0f%%" $share $minimum_share]
  set failed 1
}
puts [format "clock gating: %d of %d flops gated (%.1f%%), unit %d, group %d" $gated $total $share $unit_gated $group_gated]
if {$failed} {
  exit 1
}
