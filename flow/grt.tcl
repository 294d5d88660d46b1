source flow/setup.tcl
source flow/session.tcl
load_corners cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
shift_port_hold
puts "hold: margins on [hold_margins 0.2 0 $hold_unit_margins] register clock pins"
set_dont_use $dont_use_cells

# ROUTING RESOURCES
routing_resources

# GLOBAL ROUTE
# It may end with overflow, so that the congestion report and the picture show where; the stage
# fails afterwards if any remains.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion.rpt \
  -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
# Wire parasitics from the routes replace the placement estimate, so setup is repaired once more.
# The design is then routed again from the start: the incremental route after repair had not
# ended after 12 minutes, where a whole route takes under 2.
estimate_parasitics -global_routing
puts [format "grt before repair: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 50

# CAPACITANCE
# Drivers within 45% of their capacitance limit take the next size here, with the ECO's margin,
# since the detailed route lengthened nets up to 1.69 times (runs/r17). Upsized at the ECO
# instead, 1,038 of them forced its legalisation to free every cell (runs/r18).
puts "grt: [upsize [over_limit_drivers 45 max_capacitance]] drivers near the capacitance limit upsized"

# HOLD
# With the tree stage's margins, for the cells that setup and capacitance repair changed. Hold
# repair on global-route parasitics routes each new buffer again and had not finished its first
# pass after 15 minutes (runs/r07, and again in runs/r19), so it runs on the placement estimate.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0 -max_buffer_percent 10
legalise_stage
global_connect
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt_congestion.rpt \
  -allow_congestion -verbose

# ANTENNAS
# Diodes where a gate sees too much metal before the driver's layer joins it, with a margin of
# 30% on the ratio, then the touched nets are routed again.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

estimate_parasitics -global_routing
puts [format "grt: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_design_area
save_stage grt

# PICTURE
# The routing congestion over the placement, for the run record.
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $build_dir/grt.png
