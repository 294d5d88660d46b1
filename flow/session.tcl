# SESSION SETTINGS OF THE REPAIR STAGES
# Shared by the tree, global-route and ECO stages, which time and repair in one session.

# The functional constraints, with scan_en and test_mode left free, so that shift paths from one
# flop's Q to the next flop's scan input are timed as well and get hold repair.
# With two corners in one session the forwarded pix_clk takes a latency that mixes them, so the
# panel outputs would be judged slow data against a fast clock. Repair leaves them out here, and
# the timing stage judges them one corner at a time.
proc read_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set panel [get_ports {pix_d[*] pix_hs pix_vs pix_de}]
  set_false_path -to $panel
}

# Signals and clocks on Metal2 to Metal5. Metal2 is kept for pin access, so global routing may
# fill 35% of it, 50% of Metal3 and 85% of Metal4 and Metal5.
proc routing_resources {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
