# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# I/O ROWS
# Pad cells start 140 um in from the die edge: 70 um of seal ring offset, then the bond pads.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# PAD CELLS BY PORT
# A signal pad is found from the port on its pad pin, a supply pad from its instance name.
set pads {}
set pad_cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  lappend pad_cells [$inst getName]
  set pin [$inst findITerm pad]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]] == 1} {
    dict set pads [[lindex [[$pin getNet] getBTerms] 0] getName] [$inst getName]
  } elseif {[regexp {u_pad_(\w+)} [$inst getName] -> supply]} {
    dict set pads $supply [$inst getName]
  } else {
    error "pad [$inst getName] serves no port"
  }
}

proc pad_row {keys} {
  set names {}
  foreach key $keys {
    if {![dict exists $::pads $key]} {
      error "no pad for $key"
    }
    lappend names [dict get $::pads $key]
    dict unset ::pads $key
  }
  return $names
}

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# PAD ORDER
# West and east run from south to north, north and south from west to east. Each clock pad
# sits in the middle of the bus that it times, with the core supplies beside it. Scan enters
# at the west end of the north edge and leaves at the east end, as the chains run.
set west [concat te iovss_w [bus link_d 0 7] vss_w link_clk link_valid vdd_w [bus link_d 8 15] iovdd_w]
set east [concat iovss_e [bus pix_d 0 11] vss_e pix_hs pix_vs pix_clk pix_de vdd_e [bus pix_d 12 23] iovdd_e]
set north [concat [bus scan_in 0 1] test_mode scan_en vdd_n0 vss_n0 rst_n core_clk ring_clk vss_n1 vdd_n1 \
  ring_frame ring_in ring_out [bus scan_out 0 1]]
set south {vdd_s0 vss_s0 vdd_s1 vss_s1}

place_pads -row IO_WEST [pad_row $west]
place_pads -row IO_EAST [pad_row $east]
place_pads -row IO_NORTH [pad_row $north]
place_pads -row IO_SOUTH [pad_row $south]
if {[dict size $pads]} {
  error "pads left without an edge: [dict keys $pads]"
}

# CORNERS, FILLERS, BOND PADS
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
foreach pad $pad_cells {
  place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad
}
remove_io_rows
