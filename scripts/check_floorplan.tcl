source flow/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# UTILIZATION
# Standard cells after scan and the SRAMs, over the core: 52% with 2 points either way.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {abs($utilization - 52.0) > 2.0} {
  fail $message
} else {
  pass $message
}

# SRAM SLOTS
# {pattern row column orientation}, rows from the top and columns from the west.
set slots {
  *u_slice0*u_bank* 1 1 R0    *u_slice1*u_bank* 1 2 R0    *u_slice2*u_bank* 1 3 R0
  *u_buf_a*         2 1 MX    *u_slice3*u_bank* 2 2 MX    *u_slice4*u_bank* 2 3 MX
  *u_slice5*u_bank* 3 1 R0    *u_slice6*u_bank* 3 2 R0    *u_buf_b*         3 3 R0
  *u_slice7*u_bank* 4 1 MX    *u_slice8*u_bank* 4 2 MX    *u_slice9*u_bank* 4 3 MX
}
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $srams] != 12} {
  fail "[llength $srams] SRAMs, expected 12"
}
foreach {pattern row column orientation} $slots {
  set found [lmap inst $srams {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    fail "[llength $found] SRAMs match $pattern"
    continue
  }
  set inst [lindex $found 0]
  dict set placed $row $column $inst
  if {[$inst getOrient] ne $orientation} {
    fail "$pattern is [$inst getOrient], expected $orientation"
  }
}

# Rows stack from the top with 200 um channels around 20 um between rows 2 and 3, and columns
# stand 40 um apart. Row 1 fixes the columns and column 2 the rows, and each buffer must lie
# inside its slot.
set gaps {1 200.0 2 20.0 3 200.0}
foreach {row gap} $gaps {
  set upper [[dict get $placed $row 2] getBBox]
  set lower [[dict get $placed [expr {$row + 1}] 2] getBBox]
  set measured [um [expr {[$upper yMin] - [$lower yMax]}]]
  if {abs($measured - $gap) > 1.0} {
    fail [format "gap below row %d is %.2f um, expected %.0f" $row $measured $gap]
  } else {
    pass [format "gap below row %d is %.2f um" $row $measured]
  }
}
foreach column {1 2} {
  set west [[dict get $placed 1 $column] getBBox]
  set east [[dict get $placed 1 [expr {$column + 1}]] getBBox]
  set measured [um [expr {[$east xMin] - [$west xMax]}]]
  if {abs($measured - 40.0) > 1.0} {
    fail [format "gap east of column %d is %.2f um, expected 40" $column $measured]
  } else {
    pass [format "gap east of column %d is %.2f um" $column $measured]
  }
}
foreach row {1 2 3 4} {
  foreach column {1 2 3} {
    set box [[dict get $placed $row $column] getBBox]
    set bank_row [[dict get $placed $row 2] getBBox]
    set bank_column [[dict get $placed 1 $column] getBBox]
    set slack [expr {1.0 * $dbu}]
    if {[$box yMin] < [$bank_row yMin] - $slack || [$box yMax] > [$bank_row yMax] + $slack ||
        [$box xMin] < [$bank_column xMin] - $slack || [$box xMax] > [$bank_column xMax] + $slack} {
      fail "[[dict get $placed $row $column] getName] leaves its slot (row $row, column $column)"
    }
  }
}

# The west strip keeps 600 um for the link and encoder logic, the north strip 250 um.
set corner [[dict get $placed 1 1] getBBox]
set west [um [expr {[$corner xMin] - [$core xMin]}]]
set north [um [expr {[$core yMax] - [$corner yMax]}]]
if {abs($west - 600.0) > 1.0 || abs($north - 250.0) > 1.0} {
  fail [format "strips west %.2f um and north %.2f um, expected 600 and 250" $west $north]
} else {
  pass [format "strips west %.2f um, north %.2f um" $west $north]
}

# KEEP-OUTS
# Every SRAM has a halo of 10 um at least, and no row of cells enters it.
set halo_min 10.0
set before $failures
foreach inst $srams {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "[$inst getName] has no halo"
    continue
  }
  set sides [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  if {[tcl::mathfunc::min {*}$sides] < $halo_min} {
    fail "[$inst getName] halo $sides under $halo_min um"
  }
  set box [$inst getBBox]
  set keep [list [expr {[$box xMin] - $halo_min * $dbu}] [expr {[$box yMin] - $halo_min * $dbu}] \
    [expr {[$box xMax] + $halo_min * $dbu}] [expr {[$box yMax] + $halo_min * $dbu}]]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [lindex $keep 2] && [lindex $keep 0] < [$r xMax] && [$r yMin] < [lindex $keep 3] && [lindex $keep 1] < [$r yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
if {$failures == $before} {
  pass "halos of $halo_min um on [llength $srams] SRAMs, no rows inside"
}

# PAD SIDES
# Each pad must stand on the edge that the pin list gives its port or supply.
set edges {
  west  {link_d* link_clk link_valid te *_w}
  east  {pix_* *_e}
  north {core_clk ring_clk rst_n ring_frame ring_in ring_out test_mode scan_en scan_in* scan_out* *_n0 *_n1}
  south {*_s0 *_s1}
}
set die [$block getDieArea]
set pads 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  incr pads
  set pin [$inst findITerm pad]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
    set key [[lindex [[$pin getNet] getBTerms] 0] getName]
  } else {
    regexp {u_pad_(\w+)} [$inst getName] -> key
  }
  set box [$inst getBBox]
  set distance [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}]]
  set actual [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $key]} {
        set expected $edge
      }
    }
  }
  if {$actual ne $expected} {
    fail "pad of $key stands on the $actual edge, expected $expected"
  }
}
if {$pads != 75} {
  fail "$pads pads, expected 75"
} else {
  pass "75 pads on their edges"
}

# SCAN
# No plain flop is left, and each chain runs from scan_in[k] to scan_out[k] through scan
# inputs (or a lockup latch), ending on no synchronizer first stage.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[scan_twin $master] ne ""} {
    fail "[$inst getName] is a plain flop ($master)"
  }
}
proc pad_on {port} {
  foreach pin [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$pin getInst] getMaster] getName]]} {
      return [$pin getInst]
    }
  }
  return NULL
}
# The scan inputs that a net reaches, through the buffers that repair put on it.
proc scan_loads {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach pin [$net getITerms] {
      set name [[$pin getMTerm] getName]
      set master [[[$pin getInst] getMaster] getName]
      if {$name eq "SCD" || ($name eq "D" && [string match sg13g2_dllrq* $master])} {
        lappend found $pin
      } elseif {[string match sg13g2_buf* $master] && [$pin isInputSignal]} {
        set out [[[$pin getInst] findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend waiting $out
        }
      }
    }
  }
  return $found
}

proc reaches {net target} {
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq $target} {
      return 1
    }
    foreach pin [$net getITerms] {
      if {[string match sg13g2_buf* [[[$pin getInst] getMaster] getName]] && [$pin isInputSignal]} {
        lappend waiting [[[$pin getInst] findITerm X] getNet]
      }
    }
  }
  return 0
}

set chained 0
for {set k 0} {$k < 2} {incr k} {
  set net [[[pad_on "scan_in\[$k\]"] findITerm p2c] getNet]
  set end [[[pad_on "scan_out\[$k\]"] findITerm c2p] getNet]
  set length 0
  set last ""
  set broken ""
  while {![reaches $net $end]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan inputs on net [$net getName]"
      break
    }
    set pin [lindex $loads 0]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      incr length
      set last [[[$pin getInst] findITerm Q] getNet]
    }
    set net [[[$pin getInst] findITerm Q] getNet]
    if {$length > $scan_flops} {
      set broken "a loop"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $k is broken after $length flops: $broken"
  } elseif {$last ne "" && [string match *stage1 [$last getName]]} {
    fail "chain $k ends on synchronizer stage [$last getName]"
  } else {
    pass "chain $k: $length flops"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {"$low-$high" ne "Metal2-Metal5" || $signal_layers ne "Metal2-Metal5"} {
  fail "signal routing on $low-$high (flow setting $signal_layers), expected Metal2-Metal5"
} else {
  pass "signal routing on $low-$high"
}

puts "check_floorplan: $failures failures in $database"
if {$failures} {
  exit 1
}
