# Resolve engine, functional mode

# core clock
create_clock -name clk -period 925 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is timed as a mode of its own, so functional timing holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# Until the flow stitches the chains, scan_out is tied low and no path reaches it.
if {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]] > 0} {
  # The tester strobes scan_out only in shift mode, at 10 ns, and the top carries it straight to its own
  # scan_out pin. In functional mode it gets the shift period for setup, and hold stays at the launch edge.
  set_multicycle_path 11 -setup -to [get_ports scan_out*]
  set_multicycle_path 10 -hold -to [get_ports scan_out*]
}
