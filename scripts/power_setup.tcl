source flow/setup.tcl
package require json

# TYPICAL CORNER
# Cells, pads and SRAMs at 1.2 V and 25 C. The SRAM views carry the characterized energy of
# their reads, writes and idle cycles.
foreach lib [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib \
    $sram_dir/lib/${line_master}_typ_1p20V_25C.lib] {
  read_liberty $lib
}

set power_db $::env(POWER_DB)
set power_dir $::env(POWER_DIR)
read_db $power_db
set block [ord::get_db_block]
read_sdc constraints/func.sdc

# PARASITICS
# A routed database is extracted with the kit's rules, an earlier one is estimated from
# placement. A SPEF named in POWER_SPEF is read as it is.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "read from [file tail $::env(POWER_SPEF)]"
} elseif {$routed_nets > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $power_dir/ddic.spef
  read_spef $power_dir/ddic.spef
  set parasitics "extracted from $routed_nets routed nets"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, the database has no routing"
}
puts "power: [file tail $power_db], parasitics $parasitics"

# ACTIVITY
# The SAIF of a gate-level run names the cell pins of the netlist written from this database.
# A run that annotates few pins was made on another netlist, and its power means nothing.
set saif_scope replay_top/dut
set min_annotated 0.95

proc read_activity {name saif} {
  read_saif -scope $::saif_scope $saif
  set file $::power_dir/$name.annotation
  report_activity_annotation > $file
  set counts [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> kind count]} {
      dict set counts $kind $count
    }
  }
  close $channel
  if {![dict exists $counts saif] || ![dict exists $counts unannotated]} {
    error "$name: no annotation counts in $file"
  }
  set annotated [dict get $counts saif]
  set share [expr {double($annotated) / ($annotated + [dict get $counts unannotated])}]
  puts [format "activity %s: %d pins from %s, %.1f%% of all" $name $annotated [file tail $saif] [expr {100.0 * $share}]]
  if {$share < $::min_annotated} {
    error "$name: [file tail $saif] annotates [format %.1f [expr {100.0 * $share}]]% of the pins"
  }
  return $share
}

# Power of one workload: the total, the SRAMs (Liberty group Macro), the pads (Pad), and the
# standard cells as the rest.
proc power_groups {name} {
  report_power > $::power_dir/$name.rpt
  report_power -format json -digits 6 > $::power_dir/$name.json
  set channel [open $::power_dir/$name.json]
  set report [json::json2dict [read $channel]]
  close $channel
  set total [dict get $report Total total]
  set sram [dict get $report Macro total]
  set pad [dict get $report Pad total]
  return [dict create total $total sram $sram pad $pad cells [expr {$total - $sram - $pad}]]
}
