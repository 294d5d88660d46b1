source flow/setup.tcl

# HAND-OFF VIEWS
# Each session reads the final database of HANDOFF_FROM and does the step named in HANDOFF_STEP.
set from $::env(HANDOFF_FROM)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set step $::env(HANDOFF_STEP)
dict set corners typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}

# A session that timed with more than one corner would write the slow delays into the fast
# view, so each reads the cells, pads and SRAMs of one corner only (read_corner).

proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff: $path was not written"
  }
  puts [format "handoff: %s, %d bytes" [file tail $path] [file size $path]]
}

switch $step {
  views {
    read_corner slow
    read_db $from/final.odb

    # NETLISTS
    # The logical netlist leaves out fill, pad fillers, corners, bond pads and supply pads, which
    # have no signal pins. Antenna diodes stay, since the SPEF names their pins and without them
    # their nets lose most of their load. The physical one keeps every instance.
    set physical_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner
      bondpad_70x70 sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
    write_verilog -remove_cells $physical_cells $handoff_dir/ddic.v
    written $handoff_dir/ddic.v
    write_verilog -include_pwr_gnd $handoff_dir/ddic_phys.v
    written $handoff_dir/ddic_phys.v

    # ABSTRACT
    write_abstract_lef $handoff_dir/ddic.lef
    written $handoff_dir/ddic.lef

    # PARASITICS
    # As in the ECO stage: one extraction with the kit's rules, and the slow and fast corners
    # read the capacitance 12% higher and lower through the SPEF's capacitance unit.
    set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $work_dir/ddic.spef
    foreach {name unit} {slow 1.12 typ 1 fast 0.88} {
      exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $work_dir/ddic.spef > $handoff_dir/ddic_$name.spef
      # A SPEF in other units would pass through the edit unchanged and give all corners one load.
      if {[catch {exec grep -c "^\\*C_UNIT $unit PF\$" $handoff_dir/ddic_$name.spef}]} {
        error "handoff: ddic_$name.spef has no capacitance unit of $unit PF"
      }
      written $handoff_dir/ddic_$name.spef
    }
  }

  model {
    set name $::env(HANDOFF_CORNER)
    read_corner $name
    read_db $from/final.odb
    read_spef $handoff_dir/ddic_$name.spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    # TIMING MODEL
    # The model ties each clocked arc to the pins of its clock, and pix_clk is generated on the
    # output port itself, which would give pix_clk arcs to itself at its own, divided edges. It
    # is deleted here, so that pix_clk leaves the model as a core_clk clock-to-output arc like
    # the panel data, on which the board defines the forwarded clock again.
    delete_generated_clock [get_clocks pix_clk]
    set lib_corner [lindex [dict get $corners $name] 0]
    write_timing_model -library_name ddic_$lib_corner -cell_name ddic $handoff_dir/ddic_$name.lib
    written $handoff_dir/ddic_$name.lib
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    read_corner slow
    read_db $from/final.odb
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $handoff_dir/ddic_$mode.sdc
    written $handoff_dir/ddic_$mode.sdc
  }

  default {
    error "handoff: unknown step $step"
  }
}
