# Resolve engine, scan shift mode

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The scan enable is held high for the whole of a shift, so only the chains are timed here.
set_case_analysis 1 [get_ports scan_en]
