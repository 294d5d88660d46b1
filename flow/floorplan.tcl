source flow/setup.tcl
load_stage synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
# Ties first, since a tie can drive several of the buffers that are taken out next.
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
remove_buffers

# CORE SIZE
# Utilization counts standard cells after scan plus the SRAMs, over the core, and is held at
# 52%. Every flop will become its scan twin, so the core is sized for the scan area now:
#   core side = sqrt((cells + scan increment + SRAMs) / 0.52)
# The full RTL gave about 1.07 mm2 of cells (ABC buffers removed, ties added), 0.107 mm2 of
# scan increment and 5.218 mm2 of SRAM, so sqrt(12.30 mm2) = 3.51 mm. The plan's 0.75 mm2 of
# cells would have given 3.39 mm. The pad ring adds 375 um a side (seal ring offset 70, bond
# pad 70, I/O cell 180, and 55 for the core ring), so the die is 4.26 mm. The size is derived
# again from every synthesis until the RTL is frozen.
set target_utilization 0.52
set cell_area 0.0
set macro_area 0.0
set scan_increment 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set twin_master [[ord::get_db] findMaster $twin]
      set scan_increment [expr {$scan_increment + ([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}
set core_side [expr {sqrt(($cell_area + $scan_increment + $macro_area) / $target_utilization)}]
set core_width [expr {ceil($core_side / 0.48) * 0.48}]
set core_height [expr {ceil($core_side / 3.78) * 3.78}]
set ring_margin 375.0
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $ring_margin)}]
set core_x [expr {round(($die_side - $core_width) / 2 / 0.48) * 0.48}]
set core_y [expr {round(($die_side - $core_height) / 2 / 3.78) * 3.78}]
puts [format "floorplan: cells %.0f um2, scan increment %.0f um2, SRAMs %.0f um2" $cell_area $scan_increment $macro_area]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.0f um" $core_width $core_height $core_x $core_y $die_side]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid (0.48 across, 0.42 up) rather than the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/pads.tcl
source flow/macros.tcl

report_design_area
save_stage floorplan
