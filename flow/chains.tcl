# CLOCK DOMAINS
# A flop's domain is the clock pad that its clock pin traces back to through buffers,
# inverters and clock gates, plus the edge it sees there.
proc clock_domain {pin} {
  set inverted 0
  set net [$pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadIn $master]} {
      return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $inverted]
    }
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf* $master] && ![string match sg13g2_slgcp* $master]} {
      break
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  error "clock of [[$pin getInst] getName] leads to no clock pad"
}

# The pad cell on a port, beside its bond pad.
proc pad_cell {port} {
  foreach pin [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$pin getInst] getMaster] getName]]} {
      return [$pin getInst]
    }
  }
  error "no pad cell on $port"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
}

# Q of a flop, as a net, made if nothing reads the flop yet.
proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return [$pin getNet]
}

# CLOCK BRANCHES
# The clock gate that a flop's clock passes through last, or "" for a flop on the free tree.
# The tree builder and the balance give each gated branch its own latency, and the SRAM read
# registers share the early branch of their bank, so a chain that hops from one branch to
# another gets a lockup latch there as well (a hop from a read register straight into a lane
# register of the encoder missed hold by 0.07 ns, runs/r15).
proc clock_branch {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return [$inst getName]
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# FLOPS IN PLACEMENT ORDER
# Flops are grouped by domain, so that a chain changes clock as seldom as possible, and inside a
# domain by clock branch. Flops and branches follow bands 60 um high from north to south,
# alternately west to east and back, branches by the centre of their flops.
set band 60.0
proc serpentine {x y} {
  set row [expr {int(($::core_top - $y) / $::band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set key [clock_domain [$inst findITerm CLK]]
  dict lappend domains $key [list [clock_branch [$inst findITerm CLK]] {*}[location $inst] $inst]
}
set order {}
foreach key [lsort [dict keys $domains]] {
  set branches {}
  foreach flop [dict get $domains $key] {
    dict lappend branches [lindex $flop 0] [lrange $flop 1 end]
  }
  set ranked {}
  dict for {branch flops} $branches {
    set xs [lmap flop $flops {lindex $flop 0}]
    set ys [lmap flop $flops {lindex $flop 1}]
    set centre [serpentine [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend ranked [list {*}$centre $branch]
  }
  set ranked [lsort -integer -index 0 [lsort -real -index 1 $ranked]]
  foreach entry $ranked {
    set branch [lindex $entry 2]
    set placed [lmap flop [dict get $branches $branch] {list {*}[serpentine {*}[lrange $flop 0 1]] [lindex $flop 2]}]
    foreach flop [lsort -integer -index 0 [lsort -real -index 1 $placed]] {
      lappend order [list [list {*}$key $branch] [lindex $flop 2]]
    }
  }
  puts "scan: [llength [dict get $domains $key]] flops in [dict size $branches] branches on [lindex $key 0] [expr {[lindex $key 1] ? "falling" : "rising"}]"
}

# STITCHING
# Two chains of equal length, scan_in[k] to scan_out[k]. Where a chain passes to another
# domain or clock branch, a latch that is open while the last clock is low holds the bit for
# half a cycle, since the trees and branches are not balanced against each other to better than
# that in shift. No chain may end on the
# first stage of a synchronizer.
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set lockup [[ord::get_db] findMaster sg13g2_dllrq_1]
set chains 2
set length [expr {int(ceil([llength $order] / double($chains)))}]
set latches 0
for {set k 0} {$k < $chains} {incr k} {
  set chain [lrange $order [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {![string match *stage1 [[output_net [lindex $chain $last 1]] getName]]} break
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set previous [[pad_cell "scan_in\[$k\]"] findITerm p2c]
  set previous_key ""
  foreach link $chain {
    lassign $link key inst
    set source [$previous getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_${k}_net"]
      $previous connect $source
    }
    if {$previous_key ne "" && $key ne $previous_key} {
      set last [$previous getInst]
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${k}_$latches"]
      set tie [odb::dbInst_create $block $tie_high "scan_lockup_${k}_${latches}_tie"]
      set tie_net [odb::dbNet_create $block "scan_lockup_${k}_${latches}_reset"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${k}_${latches}_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [location $last] x y
      foreach new [list $latch $tie] {
        $new setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $new setPlacementStatus PLACED
      }
      set source $latch_net
      incr latches
    }
    [$inst findITerm SCD] connect $source
    set previous [$inst findITerm Q]
    output_net $inst
    set previous_key $key
  }

  # The scan_out pad input was tied low in the RTL.
  set c2p [[pad_cell "scan_out\[$k\]"] findITerm c2p]
  set tied [$c2p getNet]
  $c2p disconnect
  $c2p connect [$previous getNet]
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $k has [llength $chain] flops"
}
puts "scan: $latches lockup latches"
