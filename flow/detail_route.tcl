# Detailed routing and filler
source flow/setup.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $out/8_global_route.odb
set top_layer $::env(MAX_ROUTING_LAYER)

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {[info exists ::env(GLOBAL_ROUTER)] && $::env(GLOBAL_ROUTER) eq "cugr"} {
  set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTING_ADJUSTMENT)
  global_route -use_cugr -congestion_report_file $out/9_route_congestion.rpt -verbose
}
# Each iteration's markers are written (9_route_drc.rpt-N.rpt), so that a marker the router keeps can be
# found while it runs. Where the router's single-threaded guide passes cannot clear a last marker, the
# level bounds the iterations (DROUTE_END_ITER) and the marker is left to the repair stage.
set limit {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set limit [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $out/9_route_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1 {*}$limit
write_db $out/9_route_unfilled.odb

# Gaps take the implant of the cells beside them, so filler comes in every threshold flavour.
set fill {}
foreach cell $::env(FILL_CELLS) {
  foreach vt {R L SL} {
    lappend fill [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fill
global_connect
check_placement -verbose
write_db $out/9_route.odb
