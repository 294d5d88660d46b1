yosys -import
source flow/setup.tcl

# KIT VIEWS
# Pads, SRAMs and the clock gate stay black boxes from their Liberty views.
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib $pad_lib {*}$sram_libs

# RTL
read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$::env(RTL_SOURCES)
setattr -unset init
hierarchy -check -top $design

# REGISTER ARRAYS
# Each array becomes one register per entry before the generic passes run, since those widen an
# array's words across entries (eight 24-bit entries became two 96-bit words). The flip-flops then
# keep the RTL's names, array[entry][bit], which the comparison with the RTL matches by name.
yosys proc
memory_collect
memory_map
opt_clean

# Registers with the same next state stay apart (u_refresh.phase[2] and pix_clk, say), so that
# every RTL register keeps its partner and its name in the netlist. Constant and unread ones
# still go. State machines keep the RTL's encoding for the same reason.
setattr -set keep 1 t:\$*dff*

# Pads whose input nothing reads yet (scan_in before stitching) must stay.
setattr -set keep 1 t:sg13g2_IOPad*
synth -top $design -nofsm -run :fine

# HIERARCHY
# Units keep their boundaries, so the statistics and the placement can name them. Wrappers,
# pads and the core level dissolve into their parents.
set units {link_rx pkt pkt_* pix_fifo blk_gather blk_gather_* blk_enc blk_enc_* blk_dec bank_arb bank_slice refresh refresh_* ring mbist}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  foreach unit $units {
    if {[string match $unit [lindex [split $module \$] 0]]} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}
synth -top $design -nofsm -flatten -run coarse:fine
synth -top $design -nofsm -run fine:check
chformal -remove
delete t:\$print
opt_clean -purge

# CLOCK GATES
# Registers that share an enable get one gate for each group. The new gates come with their
# test enable tied low, and are joined to scan_en once the units are flattened below. The
# gates that the RTL already has are marked so that they are left alone. A synchronous reset
# over an enable hides the enable from the gating pass, so such resets are taken into the data
# path first and the enable found again, as the reset or the old enable. That gates 626 more
# registers (4,748 against 4,122), the ring's configuration copies among them.
setattr -set rtl_gate 1 t:$gate_cell
dffunmap -srst-only
opt_dff -nosdff
opt_merge
opt_clean
clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# MAPPING
set dont_use_args [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraint_file $build_dir/abc.constr
set out [open $constraint_file w]
puts $out "set_driving_cell sg13g2_buf_4"
puts $out "set_load 6.0"
close $out
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib -constr $constraint_file -D 11574 \
  {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# STATISTICS
# Counted per unit module while the hierarchy stands. Logic cells leave out buffers, inverters
# and ties, and the core row holds the wrappers and glue that were flattened into it.
proc count {selection} {
  return [llength [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"]]
}
set table {}
foreach module [concat $design [split [string trim [tee -q -s result.string select -list-mod A:keep_hierarchy]] "\n"]] {
  set unit [lindex [split $module \$] 0]
  set cells [count [list $module/t:sg13g2_* $module/t:sg13g2_IOPad* %d]]
  set extra [count [list $module/t:sg13g2_buf_* $module/t:sg13g2_inv_* $module/t:sg13g2_tie*]]
  set flops [count [list $module/t:sg13g2_dfrbp*]]
  set gates [count [list $module/t:$gate_cell]]
  foreach {key value} [list instances 1 cells $cells logic [expr {$cells - $extra}] flops $flops gates $gates] {
    dict set table $unit $key [expr {[dict exists $table $unit $key] ? [dict get $table $unit $key] + $value : $value}]
  }
}
set out [open $build_dir/synth_stat.txt w]
puts $out [format "%-14s %9s %8s %8s %8s %8s" unit instances cells logic flops gates]
foreach key {cells logic flops gates} { set total($key) 0 }
foreach unit [lsort [dict keys $table]] {
  set row [dict get $table $unit]
  puts $out [format "%-14s %9d %8d %8d %8d %8d" [expr {$unit eq $design ? "core glue" : $unit}] \
    [dict get $row instances] [dict get $row cells] [dict get $row logic] [dict get $row flops] [dict get $row gates]]
  foreach key {cells logic flops gates} { incr total($key) [dict get $row $key] }
}
puts $out [format "%-14s %9s %8d %8d %8d %8d" total "" $total(cells) $total(logic) $total(flops) $total(gates)]
close $out

# FLAT NETLIST
setattr -mod -unset keep_hierarchy *
flatten
set scan_enable [file tail [string trim [tee -q -s result.string select -list w:scan_en %co2 w:* %i w:scan_en %d]]]
foreach path [split [string trim [tee -q -s result.string select -list t:$gate_cell a:rtl_gate %d]] "\n"] {
  if {$path eq ""} continue
  connect -port [file tail $path] SCE $scan_enable
}
yosys rename -wire -suffix _reg t:sg13g2_dfrbp*
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
tee -q -a $build_dir/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib [concat $sram_libs [list $pad_lib]] {list -liberty $lib}]]

