# Global placement, then scan stitching by location
source flow/setup.tcl
read_db $out/4_pdn.odb
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# routing layers, read by the placer's congestion estimate
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# port buffers
buffer_ports

# level's own placement setup (blockages, regions)
set level_setup flow/${level}_global_place.tcl
if {[file exists $level_setup]} {
  source $level_setup
}

set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven -routability_driven -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl

write_db $out/5_global_place.odb
