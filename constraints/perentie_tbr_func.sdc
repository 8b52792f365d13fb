# Perentie-TBR top, functional mode

# core clock
create_clock -name clk -period 925 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock, asynchronous to clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: the test clock mux passes ring_clk to the ring node and the scan enable is low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Every path between clk and ring_clk ends on a two-stage synchronizer, or carries request data that the
# four-phase handshake holds steady until the acknowledge returns. One core period bounds them, and
# they have no hold check.
set_max_delay 925 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 925 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The resets are asynchronous and reach only the reset synchronizers in this mode. One core period
# bounds their assertion, and they have no hold check.
set_max_delay 925 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring node runs on ring_clk in this mode, so its ports and its chain's scan ports (15) are timed
# on that clock.
set ring_node_clock ring_clk

# core chains' scan ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
# Until the flow stitches the chains, the top's own scan ports reach no flop.
if {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]] > 0} {
  # The tester drives and strobes the scan ports only in shift mode, at 10 ns. In functional mode the
  # core chains' ports get the shift period for setup (11 core cycles), and hold stays at the launch edge.
  set_multicycle_path 11 -setup -from [get_ports $core_scan_in]
  set_multicycle_path 10 -hold -from [get_ports $core_scan_in]
  set_multicycle_path 11 -setup -to [get_ports $core_scan_out]
  set_multicycle_path 10 -hold -to [get_ports $core_scan_out]
}
