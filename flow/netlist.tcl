source flow/setup.tcl

foreach lef [concat [list $tech_lef $cell_lef] $pad_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [concat [list $cell_lib $pad_lib] $sram_libs] {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design

save_stage synth
