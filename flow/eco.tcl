# Repair on the routed and extracted design, then routing again
source flow/setup.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $out/9_route.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTING_ADJUSTMENT)
source flow/route_bands.tcl

# The routed layout is extracted in a session of its own (flow/extract.tcl): extract_parasitics drops
# the router's patches from the database it runs on, and a layout kept as routed lost its min-area
# patches so (8,682 M2 markers at sign-off on the slice's final drop).
proc extract {name database} {
  global out
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $out/$name.spef
  exec openroad -no_init -no_splash -exit flow/extract.tcl > $out/$name.log 2>@1
  read_spef $out/$name.spef
}
extract 10_eco_before $out/9_route.odb
# The port budgets' reference register is chosen when the constraints are read, from the parasitics
# then known, so they are read again on the extraction. Sign-off chooses it one corner at a time, and
# this session holds two corners, so the choice can still differ: on the slice's routed final drop the
# flow chose g_eye[1].u_filter.g_channel[0].u_channel.value[1] and sign-off write_data[7] at SS.
foreach file [lrange $::env(SDC_FUNC) 1 end] {
  read_sdc $file
}
puts "routed, extracted:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Threshold swaps first (flow/vt_swap.tcl), which need no new routing. A layout then without slew or
# capacitance misses, and with no hold miss beyond REROUTE_HOLD_PS, is kept as routed: the hold repair
# below routes every net again, and on the slice's base that reroute took setup from -35.1 to -79.5 ps
# for a hold miss of 23.5 ps.
source flow/vt_swap.tcl
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$misses == 0} {
  puts "threshold swaps: [vt_swap::run 5] cells"
}
set hold [sta::worst_slack -min]
puts "slew and capacitance misses $misses, worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f $hold] ps (the constraints count in ps)"
if {$misses == 0 && $hold >= -$::env(REROUTE_HOLD_PS)} {
  puts "no repair that needs routing: the routed layout is kept"
  write_db $out/10_eco.odb
  exit
}

remove_fillers

# Nets that the repair adds or changes have no parasitics until they are routed, so the repair sees
# them with pin loads only; the report after routing gives the real figures. Setup is not repaired
# here: on the extracted layout OpenROAD's setup repair stopped with a segmentation fault at the
# resolve engine and at the slice's final drop, with and without buffering, so setup is closed before
# routing.
repair_design -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5
# Cells are not locked: a resized cell must be free to move off its neighbour, and every net is
# routed again below anyway.
detailed_placement

# Routed again from scratch. On a routed database the router's incremental mode left thousands of
# untouched nets open (checkConnectivity break, then a crash), and new nets have no guides. With the
# cells locked around the legalizer, the incremental global route for the changed nets and the other
# nets' wires kept, detailed routing's first pass in the slice ended with 701,031 violations (the
# kept wires were not taken as routed) and then stopped on a checkConnectivity break. With the guides
# of the kept nets cleared as well, so that only the 392 changed nets had guides (2,415), the first
# pass still counted 766,181 violations and the router printed "bp.y() >= ep.y()" for the kept wires'
# segments: this router does not take a routed database's wires as routed.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[info exists ::env(GLOBAL_ROUTER)] && $::env(GLOBAL_ROUTER) eq "cugr"} {
  global_route -use_cugr -congestion_report_file $out/10_eco_congestion.rpt -verbose
} else {
  global_route -congestion_iterations 30 -congestion_report_file $out/10_eco_congestion.rpt -verbose
}
set limit {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set limit [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $out/10_eco_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1 {*}$limit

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
write_db $out/10_eco.odb

extract 10_eco_after $out/10_eco.odb
puts "after the repair, extracted:"
report_worst_slack -max
report_worst_slack -min
