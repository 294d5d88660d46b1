source flow/setup.tcl
load_stage floorplan
set block [ord::get_db_block]

# SCAN ENABLE
# The net that the scan_en pad drives into the core.
set pad_net [[$block findBTerm scan_en] getNet]
set scan_enable ""
foreach pin [$pad_net getITerms] {
  set output [[$pin getInst] findITerm p2c]
  if {$output ne "NULL"} {
    set scan_enable [$output getNet]
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "scan_en pad drives no net"
}

# SCAN FLOPS
# Each flop becomes the scan flop of the same drive, with its test enable on scan_en. The scan
# inputs stay open until the chains are stitched in placement order.
scan_replace
set replaced 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
  } elseif {[scan_twin $master] ne ""} {
    incr plain
  }
}
puts "scan: $replaced scan flops, $plain plain flops left"
if {$plain} {
  error "scan_replace left $plain flops without scan"
}

report_design_area
save_stage scan
