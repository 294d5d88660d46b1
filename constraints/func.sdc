# CLOCKS
create_clock -name core_clk -period 11.574 [get_ports core_clk]
create_clock -name link_clk -period 20.0 [get_ports link_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# The panel samples on the rising edge of the forwarded pixel clock. It leaves the chip as
# core_clk divided by 8 from a register in refresh, so panel data counts from the pix_clk pin.
create_generated_clock -name pix_clk -source [get_ports core_clk] -divide_by 8 [get_ports pix_clk]

# MODE
# Functional operation holds scan off and keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl

# LINK
# The bridge launches a nibble on each edge of link_clk, 0.5 to 4.5 ns after the edge at the pins.
set_input_delay -clock link_clk -max 4.5 [get_ports {link_d[*]}]
set_input_delay -clock link_clk -min 0.5 [get_ports {link_d[*]}]
set_input_delay -clock link_clk -clock_fall -max 4.5 -add_delay [get_ports {link_d[*]}]
set_input_delay -clock link_clk -clock_fall -min 0.5 -add_delay [get_ports {link_d[*]}]
set_input_delay -clock link_clk -max 4.5 [get_ports link_valid]
set_input_delay -clock link_clk -min 0.5 [get_ports link_valid]

# PANEL
set_output_delay -clock pix_clk -max 40.0 [get_ports {pix_d[*] pix_hs pix_vs pix_de}]
set_output_delay -clock pix_clk -min 0.0 [get_ports {pix_d[*] pix_hs pix_vs pix_de}]

# Panel registers run on core_clk but load only on the edge where the phase counter wraps to 0,
# which is also the falling edge of pix_clk. Their data is launched 4 core cycles before the
# rising pix_clk edge and holds for 4 core cycles after it. Both multipliers rest on the
# assertion in refresh (CHECKS) that the panel outputs keep their value on every other edge,
# which every bench run checks.
set_multicycle_path 4 -setup -start -from [get_clocks core_clk] -to [get_ports {pix_d[*] pix_hs pix_vs pix_de}]
set_multicycle_path 7 -hold -start -from [get_clocks core_clk] -to [get_ports {pix_d[*] pix_hs pix_vs pix_de}]

# RING
set_input_delay -clock ring_clk -max 45.0 [get_ports {ring_in ring_frame}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in ring_frame}]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# ASYNCHRONOUS PORTS
# rst_n enters the reset synchronizers of all three domains, and te goes to a host that
# samples it on its own clock. Both are bounded to one core period without a hold check.
set_max_delay 11.574 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 11.574 -ignore_clock_latency -to [get_ports te]
set_false_path -hold -to [get_ports te]

# TEST PORTS
# The chains carry no data while scan_en is low, so here the scan ports are only bounded like
# asynchronous ports. The shift mode times them against the tester clock.
set_max_delay 11.574 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 11.574 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# The three input clocks are asynchronous. Every crossing is synchronized. The FIFO pointers
# cross in Gray code and the config and status words by toggles. The link status crosses as
# registered levels, one synchronizer per bit with the counts in Gray code, and its counter
# clear as an epoch toggle. Each direction is bounded to the shorter period, since a Gray
# pointer may move every core cycle, and its hold check is dropped.
set_max_delay 11.574 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 11.574 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 11.574 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 11.574 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 11.574 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks link_clk]
set_max_delay 11.574 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ring_clk]
