source flow/setup.tcl

set step $::env(PATHS_STEP)
set database $::env(PATHS_DB)
set paths_dir $::env(PATHS_DIR)
set modes {func shift bist}
set cap_units {slow 1.12 fast 0.88}
set checks {setup max hold min}

proc heading {mode corner check} {
  set library [lindex [dict get $::corners $corner] 0]
  set unit [dict get $::cap_units $corner]
  return "$mode mode, $corner corner ($library, capacitance x$unit), $check"
}

proc write_text {path text {access w}} {
  set channel [open $path $access]
  puts $channel $text
  close $channel
}

switch $step {
  extract {
    read_corner slow
    read_db $database

    # ROUTING
    # The placed and globally routed databases carry no wires, and OpenRCX would give their nets
    # no parasitics at all, so they are refused here.
    set signal_nets 0
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      incr signal_nets
      if {[$net getWire] ne "NULL"} { incr routed }
    }
    puts "worst_paths: $routed of $signal_nets signal nets routed"
    if {!$routed} {
      error "worst_paths: $database has no routed wires"
    }

    # PARASITICS
    # One extraction with the kit's rules, as in the ECO stage. The slow and fast corners read
    # the capacitance 12% higher and lower through the SPEF's capacitance unit.
    set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $paths_dir/ddic.spef
    dict for {corner unit} $cap_units {
      set spef $paths_dir/ddic_$corner.spef
      exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $paths_dir/ddic.spef > $spef
      # A SPEF in other units would pass the edit unchanged and give both corners one load.
      if {[catch {exec grep -c "^\\*C_UNIT $unit PF\$" $spef}]} {
        file delete $spef
        error "worst_paths: $spef has no capacitance unit of $unit PF"
      }
      puts "worst_paths: [file tail $spef], [file size $spef] bytes"
    }
    file delete $paths_dir/ddic.spef
  }

  time {
    set mode $::env(PATHS_MODE)
    set corner $::env(PATHS_CORNER)
    read_corner $corner
    read_db $database
    read_spef $paths_dir/ddic_$corner.spef
    report_parasitic_annotation
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc

    # WORST PATHS
    # The worst path end of each check is found first and then reported by report_checks from
    # its startpoint to its endpoint, so that each section holds exactly one path.
    set report $paths_dir/${mode}_$corner.rpt
    file delete $report.tmp
    set summary [list $mode $corner]
    foreach {check side} $checks {
      set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      if {![llength $ends]} {
        error "worst_paths: no $check path in $mode mode at the $corner corner"
      }
      # The path ends are freed by the next search, so their properties are read at once.
      set worst [lindex $ends 0]
      set slack [get_property $worst slack]
      set from [get_property $worst startpoint]
      set to [get_property $worst endpoint]
      if {abs($slack - [worst_slack -$side]) > 0.0005} {
        error "worst_paths: $check path of slack $slack is not the worst, [worst_slack -$side]"
      }
      lappend summary $slack [sta::endpoint_violation_count $side]
      set title [heading $mode $corner $check]
      write_text $report.tmp "\n$title\n[string repeat - [string length $title]]" a
      sta::redirect_file_append_begin $report.tmp
      report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
      sta::redirect_file_end
    }
    write_text $paths_dir/${mode}_$corner.summary $summary
    file rename -force $report.tmp $report
  }

  collect {
    # SECTIONS
    # Every mode, corner and check must have its section, with one path and each line that the
    # short excerpt quotes.
    set quoted_lines {
      Startpoint {^Startpoint: (.*(?:\n +\(.*\))?)$}
      Endpoint {^Endpoint: (.*(?:\n +\(.*\))?)$}
      "Path Group" {^Path Group: (.*)$}
      "data arrival time" {^ +(-?[0-9.]+) +data arrival time$}
      "data required time" {^ +(-?[0-9.]+) +data required time$}
      slack {^ +(-?[0-9.]+ +)slack (\((?:MET|VIOLATED)\))$}
    }
    set rows {}
    set sections {}
    set excerpts {}
    foreach mode $modes {
      foreach corner [dict keys $cap_units] {
        set name ${mode}_$corner
        foreach suffix {summary rpt} {
          if {![file exists $paths_dir/$name.$suffix]} {
            error "worst_paths: no $paths_dir/$name.$suffix"
          }
        }
        set channel [open $paths_dir/$name.summary]
        lappend rows [string trim [read $channel]]
        close $channel

        set channel [open $paths_dir/$name.rpt]
        set found [dict create]
        set title ""
        set underline 0
        foreach line [split [read $channel] \n] {
          if {[regexp {^[a-z]+ mode, [a-z]+ corner \(} $line]} {
            set title $line
            set underline 1
            dict set found $title {}
          } elseif {$underline} {
            set underline 0
          } elseif {$title ne ""} {
            dict lappend found $title $line
          }
        }
        close $channel

        foreach check [dict keys $checks] {
          set title [heading $mode $corner $check]
          if {![dict exists $found $title]} {
            error "worst_paths: no $check section in $name.rpt"
          }
          set body [string trim [join [dict get $found $title] \n] \n]
          if {[regexp -all -line {^Startpoint: } $body] != 1} {
            error "worst_paths: the $check section of $name.rpt holds no single path"
          }
          set excerpt [list "$mode, $corner, $check"]
          foreach {label pattern} $quoted_lines {
            if {![regexp -line $pattern $body -> value detail]} {
              error "worst_paths: no $label in the $check section of $name.rpt"
            }
            set value [string trim [regsub {\n +} $value " "]]
            lappend excerpt [format "  %-19s %s" $label: [string trim "$value $detail"]]
          }
          lappend sections "$title\n[string repeat - [string length $title]]\n$body"
          lappend excerpts [join $excerpt \n]
        }
      }
    }

    # SUMMARY
    set lines [list "worst paths of $database, OpenRCX parasitics, propagated clocks" "" \
      [format "%-6s %-6s %10s %10s %12s" mode corner "setup ns" "hold ns" violating]]
    foreach row $rows {
      lassign $row mode corner setup setup_count hold hold_count
      lappend lines [format "%-6s %-6s %10.3f %10.3f %12s" $mode $corner $setup $hold \
        "$setup_count / $hold_count"]
    }
    lappend lines "" "violating: endpoints with negative setup / hold slack"
    set summary [join $lines \n]

    write_text $paths_dir/worst_paths.txt "$summary\n\n\n[join $sections \n\n\n]"
    write_text $paths_dir/worst_paths_short.txt "$summary\n\n[join $excerpts \n\n]"
    puts "worst_paths: [llength $sections] sections in $paths_dir/worst_paths.txt"
  }

  default {
    error "worst_paths: unknown step $step"
  }
}
