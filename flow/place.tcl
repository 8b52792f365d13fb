# Electrical repair and detailed placement
source flow/setup.tcl
read_db $out/5_global_place.odb
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]

# setup repair at the SS corner
repair_timing -setup -setup_margin 0 -repair_tns 100

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# every supply pin on the grid
# The top has no supply pins: it is fed at bump sites on M9, which sign-off takes as its sources.
set terminals [expr {$::env(PDN_STYLE) eq "top" ? "-dont_require_terminals" : ""}]
global_connect
check_power_grid -net VDD {*}$terminals
check_power_grid -net VSS {*}$terminals

estimate_parasitics -placement
set stage 6_place
source flow/report.tcl
write_db $out/6_place.odb
