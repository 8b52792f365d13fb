# Resolve engine, scan shift mode

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is timed as a signal here: the change between shift and capture reaches every scan flop's
# scan enable and every clock gate's test enable, so it gets setup and hold at the shift period, as do
# the chains and the functional paths with it.
