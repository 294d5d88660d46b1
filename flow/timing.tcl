source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set mode $::env(MODE)
load_stage $stage

# UNMATCHED NAMES
# Every object query in the SDC that finds nothing is counted, since the command that it feeds
# then constrains nothing without an error.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::flow_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::flow_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc constraints/$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query {}
  rename ::flow_$query ::$query
}

estimate_parasitics -placement

# FORWARDED CLOCK BEFORE THE TREE
# The panel budget counts from the pix_clk pin, which lies behind the divider flop and its pad.
# With ideal clocks that path is left out of the capture edge, so until the tree is built it is
# measured here, as a plain path with the generated clock taken away, and given back to pix_clk
# as source latency. The committed SDC is unchanged.
if {!([info exists ::clock_tree_built] && $::clock_tree_built) && [llength [get_clocks -quiet pix_clk]]} {
  delete_generated_clock [get_clocks pix_clk]
  set pix_path [lindex [find_timing_paths -path_delay max -to [get_ports pix_clk] -unconstrained] 0]
  set pix_latency [get_property [lindex [get_property $pix_path points] end] arrival]
  read_sdc constraints/$mode.sdc
  set_clock_latency -source $pix_latency [get_clocks pix_clk]
  puts "pix_clk source latency before the tree: [format %.3f $pix_latency] ns"
}

# UNCONSTRAINED ENDPOINTS
# The timer lists every endpoint without a clocked path. Those that a set_max_delay bounds
# from an asynchronous input are constrained all the same, the pix_clk pad is a clock source
# and no data endpoint, and those that nothing reaches in this mode are stopped, not
# unconstrained.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set unconstrained {}
set stopped 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    if {$name in $sources} continue
    set pin [get_ports -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] && [llength [find_timing_paths -path_delay max -to $pin]]} continue
    if {[llength $pin] && ![llength [find_timing_paths -path_delay max -to $pin -unconstrained]]} {
      incr stopped
      continue
    }
    lappend unconstrained $name
  }
}

# REPORT
set report [open $build_dir/${stage}_timing_$mode.rpt w]
puts $report "mode $mode, stage $stage, corner $corner, estimated parasitics\n"
puts $report [format "%-12s %10s %10s" group setup_ns hold_ns]
set worst {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set group [expr {$clock eq "NULL" || $clock eq "" ? "max_delay" : [get_name $clock]}]
    if {![dict exists $worst $group $side] || [get_property $end slack] < [dict get $worst $group $side]} {
      dict set worst $group $side [get_property $end slack]
    }
  }
}
foreach group [lsort [dict keys $worst]] {
  set values [lmap side {max min} {expr {[dict exists $worst $group $side] ? [format %.3f [dict get $worst $group $side]] : "-"}}]
  puts $report [format "%-12s %10s %10s" $group {*}$values]
}
set summary [format "worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns, hold TNS %.3f ns" \
  [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
puts $report "\n$summary"
puts $report "unconstrained endpoints: [llength $unconstrained] (stopped by this mode's constants: $stopped)"
foreach name $unconstrained {
  puts $report "  $name"
}
puts $report "unmatched queries: [llength $unmatched]"
foreach line $unmatched {
  puts $report "  $line"
}
close $report

# WORST PATHS
sta::redirect_file_append_begin $build_dir/${stage}_timing_$mode.rpt
set path_options {-format full_clock_expanded -fields {fanout cap slew net} -digits 3}
sta::parse_report_path_options report_checks path_options full 0
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  sta::report_path_ends [lrange $ends 0 19]
}
sta::redirect_file_end

puts "timing $mode: $summary, [llength $unconstrained] unconstrained endpoints, [llength $unmatched] unmatched queries"
if {[llength $unconstrained] || [llength $unmatched]} {
  error "timing $mode: constraints are incomplete"
}
