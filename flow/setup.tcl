# DESIGN
set design ddic
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ddic"}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]

set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set line_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_lefs [list $sram_dir/lef/$bank_master.lef $sram_dir/lef/$line_master.lef]

# Cells, SRAMs and pads are all timed at the slow corner until the tree is built.
set corner slow_1p08V_125C
set cell_lib $platform_dir/lib/sg13g2_stdcell_$corner.lib
set sram_libs [list $sram_dir/lib/${bank_master}_$corner.lib $sram_dir/lib/${line_master}_$corner.lib]
set pad_lib $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# CELL CHOICES
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# OpenROAD stages read the kit views and restart from the database of the stage before.
proc load_stage {stage} {
  foreach lib [concat [list $::cell_lib $::pad_lib] $::sram_libs] {
    read_liberty $lib
  }
  read_db $::build_dir/$stage.odb
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb.tmp
  file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
}

# The scan flop that replaces a flop of the same drive, or nothing.
proc scan_twin {master} {
  if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> q drive]} {
    return sg13g2_sdfrbp${q}_$drive
  }
  return ""
}

# After the tree, repair sees the slow and the fast corner together. Each corner reads the
# cells, SRAMs and pads of its own process, voltage and temperature.
# {name {cells pads SRAMs}}; the SRAMs' fast view is characterized at -55 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
# The cells, pads and SRAMs of one corner, under the timer's corner of that name if given.
proc read_corner {name {scene ""}} {
  lassign [dict get $::corners $name] core io sram
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$option $::platform_dir/lib/sg13g2_stdcell_$core.lib
  read_liberty {*}$option $::io_dir/lib/sg13g2_io_$io.lib
  foreach master [list $::bank_master $::line_master] {
    read_liberty {*}$option $::sram_dir/lib/${master}_$sram.lib
  }
}
proc load_corners {stage} {
  define_corners {*}[dict keys $::corners]
  foreach name [dict keys $::corners] {
    read_corner $name $name
  }
  read_db $::build_dir/$stage.odb
  source $::platform_dir/setRC.tcl
}

# A cell's unit: the u_core.<unit> prefix of its name, or none. Synthesis flattened the core, so
# most combinational cells carry a bare number and have none.
proc name_unit {name} {
  set parts [split $name .]
  if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
    return ""
  }
  return [join [lrange $parts 0 1] .]
}
