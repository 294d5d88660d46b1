source flow/setup.tcl
load_stage synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
# Ties first, since a tie can drive several of the buffers that are taken out next.
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
remove_buffers

# OUTLINE
# Fixed at the RTL freeze (derivation in the design plan, section Outline): the core holds the
# standard cells after scan and the SRAMs at 52%, and the pad ring adds 375 um a side.
set core_width 3523.68
set core_height 3526.74
set die_side 4277
set core_x [expr {round(($die_side - $core_width) / 2 / 0.48) * 0.48}]
set core_y [expr {round(($die_side - $core_height) / 2 / 3.78) * 3.78}]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %d um" $core_width $core_height $core_x $core_y $die_side]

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
