# MARGINS
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# BOARD
set_load 15.0 [get_ports {pix_d[*] pix_hs pix_vs pix_de pix_clk te}]
set_load 10.0 [get_ports {ring_out scan_out[*]}]
set_input_transition 1.0 [get_ports {link_d[*] link_clk link_valid core_clk ring_clk rst_n ring_frame ring_in test_mode scan_en scan_in[*]}]
