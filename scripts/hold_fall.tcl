# HOLD SLACK AT EACH REGISTER DATA PIN
# One session writes the hold slack of every register data pin (clock pins left out), the worst of the slow and fast
# corners, for one stage of a build: the global-route stage on the placement estimate that its
# hold repair reads, or the route on the ECO's own extraction before its edits
# (eco_before_CORNER.spef). Constraints as in the repair stages, without the unit margins, so
# that two stages compare pin by pin (scripts/hold_fall.py).
source flow/setup.tcl
source flow/session.tcl
set ::build_dir $::env(FALL_BUILD)
set stage $::env(FALL_STAGE)
load_corners $stage
set ::clock_tree_built 1
read_constraints
shift_port_hold
switch $stage {
  grt {
    estimate_parasitics -placement
  }
  route {
    foreach corner [dict keys $::corners] {
      set spef $::build_dir/eco_before_$corner.spef
      if {![file exists $spef]} {
        error "hold_fall: no $spef; the ECO's extraction of the route is read"
      }
      read_spef -corner $corner $spef
    }
    report_parasitic_annotation
  }
  default {
    error "hold_fall: stage $stage is neither grt nor route"
  }
}
set pins [all_registers -data_pins]
set out [open $::env(FALL_OUT).tmp w]
set timed 0
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
  puts $out "[get_full_name $pin] $slack"
  incr timed
}
close $out
if {!$timed} {
  error "hold_fall: no register data pin of $stage has a hold slack"
}
file rename -force $::env(FALL_OUT).tmp $::env(FALL_OUT)
puts "hold_fall: $timed of [llength $pins] register data pins with a hold slack"
