source scripts/power_setup.tcl

# The board loads hang on the pads' 3.3 V supply, so their switching current is left out of
# the core grid. What the pad cells draw from VDD otherwise stays in.
set_load 0 [all_outputs]

# SOURCES AT THE SUPPLY PADS
# Each pad feeds the grid at its core-side supply rail, which runs 31 um in from the cell's inner
# edge. A square of the pad's width there is mapped onto the top grid layer, or onto its nearest
# node.
set pad_width 80.0
set rail_depth 31.0
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc write_sources {net_name master file} {
  set channel [open $file w]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    if {[$box yMax] <= [$::core yMin]} {
      set y [expr {[$box yMax] / $::dbu - $::rail_depth}]
    } elseif {[$box yMin] >= [$::core yMax]} {
      set y [expr {[$box yMin] / $::dbu + $::rail_depth}]
    } elseif {[$box xMax] <= [$::core xMin]} {
      set x [expr {[$box xMax] / $::dbu - $::rail_depth}]
    } elseif {[$box xMin] >= [$::core xMax]} {
      set x [expr {[$box xMin] / $::dbu + $::rail_depth}]
    } else {
      error "[$inst getName] does not lie in the pad ring"
    }
    puts $channel [format "%.3f,%.3f,%.1f,%.2f" $x $y $::pad_width [expr {$net_name eq "VDD" ? 1.2 : 0.0}]]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "no $master pads for $net_name"
  }
  puts "sources: $count $master pads for $net_name in [file tail $file]"
  return $count
}

set supply 1.2
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set pads [dict create \
  VDD [write_sources VDD sg13g2_IOPadVdd $power_dir/VDD.vsrc] \
  VSS [write_sources VSS sg13g2_IOPadVss $power_dir/VSS.vsrc]]

# DROP
# The plan allows 2% of the supply at 1.25 times full-load power. Each workload in IR_WORKLOADS
# (NAME=SAIF, or NAME=SAIF=SCALE) is solved for both rails, and judged against 2% times
# SCALE / 1.25, so an unscaled one against 1.6%. The static solve is linear in the load
# currents, so a workload at SCALE times the power of its activity, every instance alike, drops
# SCALE times the solved figure: its power and drop are reported scaled. Setting scaled
# instance powers instead (set_pdnsim_inst_power) doubled the drop at the same total power,
# since the grid analysis then places each instance's current differently (runs/r16).
set lines [list \
  "database: $power_db" \
  "parasitics: $parasitics" \
  "corner: typ_1p20V_25C, board loads left out, sources at [dict get $pads VDD] VDD and [dict get $pads VSS] VSS pads" \
  "" \
  [format "%-16s %-4s %9s %9s %9s %9s %7s %7s  %s" workload net "total mW" "cells mW" "SRAM mW" "drop mV" "drop" limit verdict]]
set failed 0
foreach item $::env(IR_WORKLOADS) {
  lassign [split $item =] name saif scale
  if {$scale eq ""} {
    set scale 1.0
  }
  set limit_pct [expr {2.0 * $scale / 1.25}]
  read_activity $name $saif
  set groups [power_groups ir_$name]
  dict for {key value} $groups {
    dict set groups $key [expr {$scale * $value}]
  }
  foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $power_dir/$net_name.vsrc \
      -voltage_file $power_dir/${name}_$net_name.voltage.csv -error_file $power_dir/${name}_$net_name.errors
    set worst 0.0
    set nodes 0
    set channel [open $power_dir/${name}_$net_name.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
      set voltage [lindex [split $line ,] end]
      if {![string is double -strict $voltage]} {
        error "unreadable line in ${name}_$net_name.voltage.csv: $line"
      }
      set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
      if {$drop > $worst} {
        set worst $drop
      }
      incr nodes
    }
    close $channel
    if {$nodes == 0} {
      error "no node voltages for $net_name in $name"
    }
    set worst [expr {$scale * $worst}]
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    lappend lines [format "%-16s %-4s %9.3f %9.3f %9.3f %9.2f %6.2f%% %6.2f%%  %s" $name $net_name \
      [expr {1e3 * [dict get $groups total]}] [expr {1e3 * [dict get $groups cells]}] \
      [expr {1e3 * [dict get $groups sram]}] [expr {1e3 * $worst}] $pct $limit_pct $verdict]
  }
}
lappend lines "" "limit 2% of ${supply} V at 1.25 times full-load power, scaled to each workload's power" \
  "ir drop: [expr {$failed ? "FAIL" : "PASS"}]"

set channel [open $power_dir/ir_summary.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failed} {
  error "static drop over its limit on $failed rails"
}
