source flow/setup.tcl
source flow/session.tcl
source /opt/signoff/sdc.tcl

# LAST FIXES ON THE ROUTED ECO
# The ECO stage routes every net again, and that route moves slack by up to 0.15 ns on paths
# that its edits had left within their margins. This stage reads the ECO's routed and
# filled database, extracts it, and mends what is left: capacitance and slew, setup, then hold,
# at the slow, typical and fast corners. Only new and resized cells move, with every other cell
# locked, and the design is routed again (see ROUTE). A database that meets setup, hold, slew and
# capacitance at every corner, with no scan hop to mend (see SCAN HOPS), is saved unchanged. The
# stage ends with a line that counts its edits, also in eco_fix_counts.txt.
dict set corners typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
load_corners eco
set block [ord::get_db_block]
set ::clock_tree_built 1

# CONSTRAINTS
# As in the ECO stage: the repair constraints of flow/session.tcl with the shift-mode inputs.
read_constraints
set_dont_use $dont_use_cells
shift_port_hold

# PARASITICS AND SUMMARY
# The ECO stage's extraction and slack summary: OpenRCX with the kit's rules, the slow corner at
# 1.12 and the fast at 0.88 times the nominal capacitance.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cap_units {slow 1.12 typ 1 fast 0.88}
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  foreach corner [dict keys $::corners] {
    set unit [dict get $::cap_units $corner]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $::build_dir/$name.spef \
      > $::build_dir/${name}_$corner.spef
    read_spef -corner $corner $::build_dir/${name}_$corner.spef
  }
}
proc summary {label} {
  puts [format "%s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints)" $label \
    [worst_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min]]
  foreach corner [dict keys $::corners] {
    puts [format "  %s: setup %.3f ns, hold %.3f ns" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

set counts [dict create design_added 0 design_resized 0 setup_added 0 setup_resized 0 \
  hold_buffers 0 nets_rerouted 0 \
  antenna_rounds 0 antenna_diodes 0 antenna_nets 0 routing_violations 0]
proc write_counts {} {
  puts "eco fix counts: [join [lmap {name value} $::counts {string cat $name " " $value}] {, }]"
  set file [open $::build_dir/eco_fix_counts.txt w]
  dict for {name value} $::counts { puts $file "$name $value" }
  close $file
}

extract eco_fix_before
summary "routed ECO"
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# Pins over their slew or capacitance limit, or within margin percent of it, the pad pins that
# face the board left out: their Liberty limits lie below any board load (32 pins on every layout
# since runs/r17). Returns the database pins; names carry no escapes in the timer, and the
# database escapes brackets. The timer lists the 30,000 pins of least slack for each check.
proc electrical_misses {{margin 0}} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 30000 -digits 4
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} \
      $line -> name pin limit value slack]} continue
    if {$value <= $limit * (1 - $margin / 100.0)} continue
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco fix: no database instance for $name" }
    if {[[$inst getMaster] isPad]} continue
    puts "eco fix: $name/$pin at $value, limit $limit"
    lappend misses [$inst findITerm $pin]
  }
  return $misses
}

# SCAN HOPS
# Where a chain passes to another domain or clock branch right after the first stage of a
# synchronizer, that stage feeds the lockup latch, and crossings refuses a first stage with any
# load but its own second stage and scan inputs (on the layout of 8337f47,
# u_core.u_rst_ring.u_sync.stage1_reg into scan_lockup_1_173, through a hold buffer). The stage
# changes place with the flop before it in its chain, which has the same domain and branch, so
# that the latch takes its data from that flop. Hold buffers stay on the nets they drive.
proc flop_behind {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { return $inst }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  error "eco fix: no flop behind net [$net getName]"
}
set scan_swaps 0
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} continue
  set latch_net [[$latch findITerm D] getNet]
  set stage [flop_behind $latch_net]
  if {![string match *stage1_reg [$stage getName]]} continue
  set stage_scan_net [[$stage findITerm SCD] getNet]
  set previous [flop_behind $stage_scan_net]
  if {[string match *stage1_reg [$previous getName]]} {
    error "eco fix: [$stage getName] feeds [$latch getName] after another first stage"
  }
  set previous_scan_net [[$previous findITerm SCD] getNet]
  [$stage findITerm SCD] disconnect
  [$stage findITerm SCD] connect $previous_scan_net
  [$previous findITerm SCD] disconnect
  [$previous findITerm SCD] connect $latch_net
  [$latch findITerm D] disconnect
  [$latch findITerm D] connect $stage_scan_net
  puts "eco fix: [$stage getName] and [$previous getName] swapped in their chain, ahead of [$latch getName]"
  incr scan_swaps
}
dict set counts scan_swaps $scan_swaps

if {!$scan_swaps && [worst_slack -max] >= 0 && [worst_slack -min] >= 0 && ![llength [electrical_misses]]} {
  puts "eco fix: setup, hold, slew and capacitance met at every corner, database saved unchanged"
  # The ECO's own file is copied, since the extraction above dropped the router's patches. The
  # copy takes the current time, so that make sees the stage done.
  file copy -force $build_dir/eco.odb $build_dir/eco_fix.odb.tmp
  file mtime $build_dir/eco_fix.odb.tmp [clock seconds]
  file rename -force $build_dir/eco_fix.odb.tmp $build_dir/eco_fix.odb
  write_counts
  exit
}

# REPAIR
# Margins for what the new route moves: on the layout of b640443 the ECO's route took 0.149 ns
# of setup from u_core.u_arb.bank_wdata[26]_reg (0.124 ns before it, -0.025 after) and 0.032 ns
# of hold from the SRAM address pins of u_core.u_refresh.u_buf_b (-0.002 to -0.034). Setup
# takes 0.2 ns here and hold 0.08 ns, at every register and SRAM pin.
proc tally_changes {before added resized} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict incr ::counts $added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict incr ::counts $resized
    }
  }
}
set before [snapshot]
remove_fillers
routing_resources
global_route -start_incremental
# repair_design leaves nets with extracted parasitics alone, so each pin within 10% of its limit
# has its driver upsized, or, where the driver is an SRAM or has one size only, its loads taken
# onto a buffer beside the driver. A driver already at the largest of its sizes is strong enough:
# its loads lie far off, so each SRAM pin among them takes a buffer of its own beside the pin. (A
# buffer beside such a driver only weakens it: on the layout of 6533881 an sg13g2_buf_16 repeater
# of the ECO drove the A_DIN[44] pins of banks 3 and 4, whose SRAMs stand 827 um apart, with
# 0.498 ns of slew at the fast corner against the SRAM's 0.38 ns there, and the sg13g2_buf_4 put
# beside it left them at 0.73 and 0.61 ns at the slow corner against 0.595 ns.)
proc has_weaker_size {cell} {
  if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$cell getMaster] getName] -> kind drive]} { return 0 }
  foreach weaker {1 2 4 8} {
    if {$weaker < $drive && [[ord::get_db] findMaster ${kind}_$weaker] ne "NULL"} { return 1 }
  }
  return 0
}
set buffered 0
set mended {}
foreach iterm [electrical_misses 10] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] in $mended} continue
  lappend mended [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set cell [$driver getInst]
  if {![[$cell getMaster] isBlock] && [upsize [list $cell]]} continue
  if {![[$cell getMaster] isBlock] && [has_weaker_size $cell]} {
    foreach load [input_loads $net] {
      if {![[[$load getInst] getMaster] isBlock]} continue
      lassign [$load getAvgXY] found x y
      if {!$found} { lassign [[$load getInst] getLocation] x y }
      set name eco_fix_[incr buffered]
      buffer_loads $net [list $load] sg13g2_buf_4 $name ${name}_net $x $y
    }
    continue
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} { lassign [$cell getLocation] x y }
  set name eco_fix_[incr buffered]
  buffer_loads $net [input_loads $net] sg13g2_buf_4 $name ${name}_net $x $y
}
tally_changes $before design_added design_resized
set repaired [snapshot]
repair_timing -setup -setup_margin 0.2 -repair_tns 100
tally_changes $repaired setup_added setup_resized
set after [snapshot]
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 2
dict set counts hold_buffers [expr {[dict size [snapshot]] - [dict size $after]}]
summary "after repair, before legalisation"

# LEGALISATION
# Cells that kept their master and place are locked.
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq \
      [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  } else {
    incr free
  }
}
puts "eco fix: $free cells free to move"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] \
      && ![[$inst getMaster] isPad]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# ROUTE
# Every net is routed again on its guides, as in the ECO stage. Routing only the nets of the
# changed cells failed twice on the layout of b640443: the router reads the routed wires that
# reach the SRAM and pad pins off its grid as non-orthogonal and stops (DRT-1010); with those
# 3,793 nets taken up too, its first pass counted 814,501 violations and its second pass stayed
# there, with the wires of the other nets kept.
set taken 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr taken
}
dict set counts nets_rerouted $taken
puts "eco fix: wires of $taken nets taken up"
global_route -end_incremental -congestion_report_file $build_dir/eco_fix_congestion.rpt
detailed_route -droute_end_iter 64 -or_seed 42 -output_drc $build_dir/eco_fix_drc.rpt -verbose 1

# ANTENNAS
# As in the ECO stage: up to five rounds of diodes, each followed by the router.
check_antennas -report_file $build_dir/antenna_eco_fix.rpt
set violations [ant::antenna_violation_count]
puts "antennas after the route: $violations nets"
set cells [dict size [snapshot]]
for {set round 1} {$violations && $round <= 5} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -droute_end_iter 64 -or_seed 42 -output_drc $build_dir/eco_fix_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/antenna_eco_fix.rpt
  set violations [ant::antenna_violation_count]
  puts "antennas after repair round $round: $violations nets"
}
dict set counts antenna_rounds [expr {$round - 1}]
dict set counts antenna_diodes [expr {[dict size [snapshot]] - $cells}]
dict set counts antenna_nets $violations

# FILL
# As in the ECO stage, widest first and no decap cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
dict set counts routing_violations [detailed_route_num_drvs]
puts "eco fix: [dict get $counts routing_violations] routing violations"

# Saved before the extraction, which drops the router's patches.
save_stage eco_fix

# AFTER
extract eco_fix_after
summary "after the fix"
puts "eco fix: [llength [electrical_misses]] pins over their slew or capacitance limit,\
  pads left out"
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
write_counts
