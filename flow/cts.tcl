source flow/setup.tcl
source flow/session.tcl
load_corners place
set block [ord::get_db_block]

# CONSTRAINTS
# The functional constraints as the repair stages read them (flow/session.tcl).
read_constraints
set_dont_use $dont_use_cells

source /opt/signoff/sdc.tcl
source flow/balance.tcl

# GATE PLACES
puts "tree: [centre_gates] clock gates moved to the centre of their loads"
detailed_placement

# CLOCK TREES
# IHP's Liberty limits every net to a fanout of 8, the tree's nets too, so sink clusters hold at
# most 8 flops, within 100 um (at 60 um they held 5.1 on average). Root wires get a buffer
# every 500 um: at 100 um a 3 mm trunk became a chain of 30 buffers, 3 ns long. The builder's
# dummy loads, which pad light branches to the load of heavy ones, are left out: 980 of them hung
# on the tree of release 1.0 and switched with it, and the balance evens out the branches.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 500 -apply_ndr none \
  -dont_use_dummy_load
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# THIN LEVELS
puts "tree: [collapse_thin_buffers 8 400] buffers of one or two loads taken out"
detailed_placement

# FAR SINKS
puts "tree: [leaf_far_sinks 200] leaf buffers for sinks over 200 um from their tree buffer"
detailed_placement

# GATE OUTPUTS
puts "balance: [hug_gates] gate buffers placed beside their gates"
detailed_placement

# BUFFER SIZES
# After the gate buffers, since a buffer moved beside its gate now drives the wire to its loads.
estimate_parasitics -placement
puts "tree buffers by size: [size_tree_buffers]"
detailed_placement

# BRANCH BALANCE
# The builder balances each gated branch on its own. Registers behind two gates came out 2 ns
# later than free ones, so early branches get delay cells at their gate.
foreach clock {core_clk link_clk ring_clk} {
  puts "balance: [balance_latency $clock 0.95 0.15 16] delay cells on $clock"
  detailed_placement
}

# LOCKUP LATCHES
estimate_parasitics -placement
puts "scan: [drop_lockups 0.5] lockup latches taken out on hops to an earlier branch"
global_connect
save_stage cts_tree

# CTS_STOP=1 ends the run here, to judge a tree before its timing repair.
if {[info exists ::env(CTS_STOP)]} { exit }

# The constraints again, now with the tree built, so that they take the propagated latencies.
set ::clock_tree_built 1
read_constraints
shift_port_hold
puts "hold: margins on [hold_margins 0.2 0 $hold_unit_margins] register clock pins"
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
puts "after the tree: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# TIMING REPAIR
# Setup first at both corners, then hold with the margins of HOLD MARGINS in flow/session.tcl (0.2
# ns on registers, more where the route moved hold further, none on SRAM pins) and the shift-mode
# inputs restored, so that the routed ECO mends only what the route moves further. The SRAM clocks
# arrive about 1 ns before the registers that drive them, which pays their input hold from the 5 ns
# of setup slack on the write word and address.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 50
repair_timing -hold -hold_margin 0 -max_buffer_percent 20
legalise_stage
check_placement
global_connect

estimate_parasitics -placement
puts [format "cts: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_design_area
save_stage cts
