set database [expr {[info exists ::env(PADS_DB)] ? $::env(PADS_DB) : "build/ddic/final.odb"}]
set document [expr {[info exists ::env(PADS_DOC)] ? $::env(PADS_DOC) : "doc/pads.rst"}]
set expected_pads 75

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# BOND PADS
# Every port, signal or supply, has one pin shape on TopMetal2 for each of its bond pads.
set bond_pads {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend bond_pads [list [$port getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# CELL CLASSES
# {direction drive domain supply net}; the supply net is the one that a supply pad must carry.
proc classify {cell} {
  switch -regexp -matchvar match -- $cell {
    {^sg13g2_IOPadIn$}                {return {input {} I/O {}}}
    {^sg13g2_IOPad(Tri)?Out(\d+)mA$}  {return [list output "[lindex $match 2] mA" I/O {}]}
    {^sg13g2_IOPadInOut(\d+)mA$}      {return [list bidirectional "[lindex $match 1] mA" I/O {}]}
    {^sg13g2_IOPadVdd$}               {return {supply {} core VDD}}
    {^sg13g2_IOPadVss$}               {return {supply {} core VSS}}
    {^sg13g2_IOPadIOVdd$}             {return {supply {} I/O IOVDD}}
    {^sg13g2_IOPadIOVss$}             {return {supply {} I/O IOVSS}}
  }
  error "pad cell $cell is not classified"
}

set port_direction {INPUT input OUTPUT output INOUT bidirectional}

# PADS
# A pad's bond pad is the TopMetal2 pin that touches its cell, on the die side.
set pads {}
set bond_sizes {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $cell]} continue
  lassign [classify $cell] direction drive domain supply
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  set distances [list \
    west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
    south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

  set touching [lmap pad $bond_pads {
    lassign $pad port bx0 by0 bx1 by1
    expr {($bx0 <= $x1 && $bx1 >= $x0 && $by0 <= $y1 && $by1 >= $y0) ? $pad : [continue]}
  }]
  if {[llength $touching] != 1} {
    error "pad [$inst getName] touches [llength $touching] bond pads, expected 1"
  }
  lassign [lindex $touching 0] port bx0 by0 bx1 by1
  dict set bond_sizes [format "%.0f x %.0f um" [expr {($bx1 - $bx0) / $dbu}] [expr {($by1 - $by0) / $dbu}]] 1

  foreach rail {vdd vss iovdd iovss} {
    set pin [$inst findITerm $rail]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne [string toupper $rail]} {
      error "pad [$inst getName] has its $rail pin off the [string toupper $rail] ring"
    }
  }

  if {$direction eq "supply"} {
    if {$port ne $supply} {
      error "supply pad [$inst getName] ($cell) has a bond pad on $port, expected $supply"
    }
  } else {
    set pin [$inst findITerm pad]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    if {$net eq "NULL" || [lsearch -exact [lmap term [$net getBTerms] {$term getName}] $port] < 0} {
      error "pad [$inst getName] has the bond pad of $port but its pad pin is not on that port"
    }
    set port_type [[$block findBTerm $port] getIoType]
    if {[dict get $port_direction $port_type] ne $direction} {
      error "pad [$inst getName] ($cell) is $direction but port $port is $port_type"
    }
  }

  set x [expr {($bx0 + $bx1) / 2.0 / $dbu}]
  set y [expr {($by0 + $by1) / 2.0 / $dbu}]
  lappend pads [dict create name $port instance [$inst getName] cell $cell edge $edge \
    direction $direction drive $drive domain $domain x $x y $y]
}

if {[llength $pads] != $expected_pads} {
  error "$expected_pads pads expected, [llength $pads] found"
}

# ORDER
# Counter-clockwise from the south-west corner: south west to east, east south to north,
# north east to west, west north to south.
set ordered {}
foreach {edge key order} {south x -increasing east y -increasing north x -decreasing west y -decreasing} {
  set side [lmap pad $pads {expr {[dict get $pad edge] eq $edge ? $pad : [continue]}}]
  set side [lsort $order -command [list apply {{key a b} {
    expr {[dict get $a $key] < [dict get $b $key] ? -1 : [dict get $a $key] > [dict get $b $key] ? 1 : 0}
  }} $key] $side]
  set position 0
  foreach pad $side {
    dict set pad order [incr position]
    lappend ordered $pad
  }
}

# COUNTS
set kinds {input output bidirectional VDD VSS IOVDD IOVSS}
set counts {}
foreach pad $ordered {
  set kind [expr {[dict get $pad direction] eq "supply" ? [dict get $pad name] : [dict get $pad direction]}]
  dict incr counts "[dict get $pad edge],$kind"
  dict incr counts "total,$kind"
  dict incr counts "[dict get $pad edge],all"
  dict incr counts "total,all"
}

# DOCUMENT
proc count {key} {
  return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}

proc simple_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set count_rows {}
foreach edge {south east north west total} {
  lappend count_rows [concat [string totitle $edge] [lmap kind [concat $kinds all] {count "$edge,$kind"}]]
}

set pad_rows {}
set number 0
foreach pad $ordered {
  lappend pad_rows [list [incr number] [dict get $pad edge] [dict get $pad order] \
    "``[dict get $pad name]``" [dict get $pad instance] [dict get $pad cell] [dict get $pad direction] \
    [expr {[dict get $pad drive] eq "" ? "none" : [dict get $pad drive]}] [dict get $pad domain] \
    [format %.1f [dict get $pad x]] [format %.1f [dict get $pad y]]]
}

if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "die origin at ([$die xMin], [$die yMin]), expected (0, 0)"
}
set die_width [format %.0f [expr {[$die dx] / $dbu}]]
set die_height [format %.0f [expr {[$die dy] / $dbu}]]

set text [join [list \
  "Pad list" \
  "========" \
  "" \
  "This file is written by scripts/pad_list.tcl from the final layout database (make pads-doc)" \
  "and must not be edited by hand." \
  "" \
  "The die is $die_width x $die_height um with its origin at the south-west corner. Pads are numbered" \
  "counter-clockwise from the south-west corner: the south edge from west to east, the east edge" \
  "from south to north, the north edge from east to west and the west edge from north to south." \
  "The order column counts along the edge in the same direction. The coordinates are the centres of" \
  "the [join [dict keys $bond_sizes] {, }] bond pads on TopMetal2." \
  "" \
  "Every pad cell joins all four rails of the pad ring. Signal pads switch between IOVSS and IOVDD" \
  "at the bond pad and between VSS and VDD on the core side, and a supply pad carries the net named" \
  "in its row." \
  "" \
  "Counts" \
  "------" \
  "" \
  [simple_table {Edge Input Output Bidirectional VDD VSS IOVDD IOVSS Total} $count_rows] \
  "" \
  "Pads" \
  "----" \
  "" \
  [simple_table {No. Edge Order Name Instance Cell Direction Drive Domain {X (um)} {Y (um)}} $pad_rows] \
  ""] \n]

set file [open $document w]
puts -nonewline $file $text
close $file
puts "pad_list: [llength $ordered] pads written to $document"
