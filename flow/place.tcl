source flow/setup.tcl
load_stage pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# GLOBAL PLACEMENT
# Not timing-driven: with the SRAMs and the open scan inputs that mode ran for 20 minutes and
# then aborted inside its rebuffering (an assertion in the required-time search).
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -density $density -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/chains.tcl
global_connect

# ELECTRICAL REPAIR
# High-fanout nets (BIST words, resets, enables) get buffer trees, and weak drivers of the
# output pads are sized up, before the first timing report. The functional constraints are
# read with scan_en and test_mode left free: held by case analysis, the scan enable net to
# every flop would be skipped and stay unbuffered.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Sizing and buffering of the worst setup paths, then legal rows. Hold waits for the clock tree.
# A buffer on an output pad's path can land at the pad, beyond the placer's default reach
# (DPL-0036), so a failed legalisation is made again with a millimetre of reach.
repair_timing -setup -setup_margin 0.1 -repair_tns 20
if {[catch {detailed_placement} message]} {
  puts "legalised: $message, again with a reach of 1000 um"
  detailed_placement -max_displacement {1000 1000}
}
check_placement
global_connect

# MACRO LEGALITY
# Each SRAM is fixed, inside the core, on the manufacturing grid, and clear of the others.
set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal 0
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "illegal: $name is not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal: $name leaves the core"
    incr illegal
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "illegal: $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $srams {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      puts "illegal: $name overlaps [$other getName]"
      incr illegal
    }
  }
}

# SUPPLY PINS
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "unconnected: [$inst getName]/[[$pin getMTerm] getName]"
      incr open
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "place: $illegal illegal macro placements, $open unconnected supply pins"

report_design_area
save_stage place

# PICTURE
# Nets are hidden, since the straps and wires would cover the cells.
save_image -resolution 1.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} $build_dir/place.png

if {$illegal || $open} {
  error "placement check failed"
}
