# Perentie-TBR top, scan shift mode

# core clock at the shift rate; the ring node shifts on it too
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock, stopped behind the test clock mux in this mode
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The test clock mux gives the ring node clk in this mode, and ring_clk reaches no register, so the
# ring's ports and every chain are timed on clk.
set ring_node_clock clk

# Scan modes: scan_mode selects clk for the ring node and bypasses the reset synchronizers. scan_en is
# timed as a signal: the change between shift and capture reaches every scan flop's scan enable and
# every clock gate's test enable in every partition, so it gets setup and hold at the shift period
# (its port budget of 0 to 2 ns), as do the chains and the functional paths with it.
set_case_analysis 1 [get_ports scan_mode]

# With the synchronizers bypassed the resets act directly on the flops, as a tester drives them
# between shifts. Half the shift period bounds them, and they have no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
