proc sram {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# SRAM GRID
# Three columns and four rows, row 1 at the top. Rows 1 and 2 face channel N with their pins,
# rows 3 and 4 face channel S. Rows 2 and 3 stand back to back 20 um apart, since their Metal2
# and Metal4 obstructions run to the macro edge.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / double($dbu)}]

set west_strip 600.0
set north_strip 250.0
set column_gap 40.0
set channel 200.0
set back_gap 20.0

set columns {}
for {set c 0} {$c < 3} {incr c} {
  lappend columns [expr {$core_left + $west_strip + $c * ($bank_width + $column_gap)}]
}
set row_1 [expr {$core_top - $north_strip - $bank_height}]
set row_2 [expr {$row_1 - $channel - $bank_height}]
set row_3 [expr {$row_2 - $back_gap - $bank_height}]
set row_4 [expr {$row_3 - $channel - $bank_height}]
set rows [list $row_1 $row_2 $row_3 $row_4]
set row_orientation {R0 MX R0 MX}

# SLOTS
# {pattern row column}, rows and columns counted from 1 at the top and the west.
set slots {
  *u_slice0*u_bank* 1 1    *u_slice1*u_bank* 1 2    *u_slice2*u_bank* 1 3
  *u_buf_a*         2 1    *u_slice3*u_bank* 2 2    *u_slice4*u_bank* 2 3
  *u_slice5*u_bank* 3 1    *u_slice6*u_bank* 3 2    *u_buf_b*         3 3
  *u_slice7*u_bank* 4 1    *u_slice8*u_bank* 4 2    *u_slice9*u_bank* 4 3
}
foreach {pattern row column} $slots {
  set inst [sram $pattern]
  set x [lindex $columns [expr {$column - 1}]]
  set y [lindex $rows [expr {$row - 1}]]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

  # A line buffer is smaller than its slot. Buffer A keeps to the channel and the west strip,
  # buffer B to the channel and the east strip, so the rest of each slot joins the logic
  # beside it (the encoder and refresh).
  if {[string match *u_buf_a* $pattern]} {
    set y [expr {$y + $bank_height - $height}]
  } elseif {[string match *u_buf_b* $pattern]} {
    set x [expr {$x + $bank_width - $width}]
  }

  place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $y 0.42]] \
    -orientation [lindex $row_orientation [expr {$row - 1}]]
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Every SRAM keeps 10 um of its edge clear of cells for pin access. Where two SRAMs stand
# closer than 50 um (the column gaps and the back-to-back gap) the whole gap is blocked, and
# only routing passes between them.
set halo 10.0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set side [expr {int($halo * $dbu)}]
    odb::dbBox_create $inst $side $side $side $side
    lappend srams $inst
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

set narrow 50.0
foreach first $srams {
  foreach second $srams {
    set a [$first getBBox]
    set b [$second getBBox]
    set ax1 [expr {[$a xMin] / double($dbu)}]
    set ax2 [expr {[$a xMax] / double($dbu)}]
    set ay1 [expr {[$a yMin] / double($dbu)}]
    set ay2 [expr {[$a yMax] / double($dbu)}]
    set bx1 [expr {[$b xMin] / double($dbu)}]
    set bx2 [expr {[$b xMax] / double($dbu)}]
    set by1 [expr {[$b yMin] / double($dbu)}]
    set by2 [expr {[$b yMax] / double($dbu)}]
    set low [expr {max($ay1, $by1)}]
    set high [expr {min($ay2, $by2)}]
    if {$bx1 > $ax2 && $bx1 - $ax2 < $narrow && $high > $low} {
      create_blockage -region [list $ax2 $low $bx1 $high]
    }
    set left [expr {max($ax1, $bx1)}]
    set right [expr {min($ax2, $bx2)}]
    if {$by1 > $ay2 && $by1 - $ay2 < $narrow && $right > $left} {
      create_blockage -region [list $left $ay2 $right $by1]
    }
  }
}
