# Global routing, then repair on its parasitics
source flow/setup.tcl
read_db $out/7_cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTING_ADJUSTMENT)

source flow/route_bands.tcl
source flow/balance_clock.tcl

# level's own routing setup
set level_setup flow/${level}_global_route.tcl
if {[file exists $level_setup]} {
  source $level_setup
}

set router [expr {[info exists ::env(GLOBAL_ROUTER)] && $::env(GLOBAL_ROUTER) eq "cugr" ? "-use_cugr" : ""}]

# After each repair the cells are legalized and the changed nets routed again. CUGR's incremental mode
# falls back to the stock router, and a second CUGR run in one session stopped on nets without guides
# (GRT-0076), so with CUGR the cells are only legalized here and the detailed-routing stage routes the
# design globally again before it starts.
proc legalize_and_reroute {} {
  global router out level
  if {$router eq ""} {
    global_route -start_incremental
    detailed_placement
    # partitions: clock gates kept beside their tree roots (flow/balance_clock.tcl)
    if {![file exists flow/${level}_clock.tcl]} {
      keep_gates_at_roots $::env(GATE_ROOT_UM)
    }
    global_route -end_incremental -congestion_report_file $out/8_global_route_congestion_repaired.rpt
  } else {
    detailed_placement
  }
}
global_route {*}$router -congestion_iterations 30 -congestion_report_file $out/8_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets' reference register is chosen when the constraints are read, from the parasitics
# then known, so they are read again on the routes' parasitics.
foreach file [lrange $::env(SDC_FUNC) 1 end] {
  read_sdc $file
}
report_worst_slack -max
report_worst_slack -min

# Repair on the routes' parasitics. Only the legalization runs inside an incremental route: with the
# repair inside it too, the stock router's edge usage underflowed (GRT-0228).
# With CUGR the repair reads placement estimates: on routing estimates its changed nets go to the
# stock router's incremental pass, which stopped on congestion at the top (GRT-0232).
if {$router ne ""} {
  estimate_parasitics -placement
}
repair_design -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
legalize_and_reroute

# The top's first pass bounds its setup repair (REPAIR_ITERATIONS), which otherwise ran on for tens of
# minutes against a clock tree that misses by hundreds of picoseconds.
# A level can leave timing repair to its clock-tree stage (GLOBAL_ROUTE_REPAIR = 0).
if {![info exists ::env(GLOBAL_ROUTE_REPAIR)] || $::env(GLOBAL_ROUTE_REPAIR)} {
  set bound [expr {[info exists ::env(REPAIR_ITERATIONS)] ? "-max_iterations $::env(REPAIR_ITERATIONS)" : ""}]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 {*}$bound
  set buffers [expr {[info exists ::env(HOLD_BUFFER_PERCENT)] ? $::env(HOLD_BUFFER_PERCENT) : 20}]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $buffers
  legalize_and_reroute
}
check_placement -verbose

global_connect
if {$router eq ""} {
  estimate_parasitics -global_routing
} else {
  # CUGR's routes are not updated once the cells are legalized. The detailed-routing stage routes
  # globally again, so this stage's report reads placement estimates.
  estimate_parasitics -placement
}
write_db $out/8_global_route.odb
set stage 8_global_route
source flow/report.tcl
