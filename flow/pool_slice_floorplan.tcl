# Pool slice: bank macros along the north edge, crossbar and write pins on the south edge

# outline
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [ord::dbu_to_microns [$core dx]]

# bank macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set master [[$block findInst [lindex $macros 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# The macros' pins are on their west edge, so each pair is turned to face inward (MY, then R0) and the
# filter logic sits between them. Backs of neighbouring pairs are only a halo apart.
set halo $::env(MACRO_HALO)
set pairs [expr {[llength $macros] / 2}]
set back_gap [expr {2 * $halo}]
set inner_gap [expr {($core_width - 2 * $pairs * $width - ($pairs - 1) * $back_gap) / $pairs}]
set core_y [ord::dbu_to_microns [$core yMin]]
set y [expr {$core_y + 0.27 * floor(($core_top - $height - $core_y) / 0.27)}]
set orientations $::env(MACRO_ORIENT)
foreach name $macros {
  set index [lsearch -exact $macros $name]
  set pair [expr {$index / 2}]
  set x [expr {$core_x + $pair * (2 * $width + $inner_gap + $back_gap) + ($index % 2) * ($width + $inner_gap)}]
  set x [expr {0.054 * round($x / 0.054)}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orientations [expr {$index % 2}]]
}
puts "macro row: [llength $macros] x [format %.2f $width] um, pair gap [format %.2f $inner_gap] um"

# crossbar pins, one column per bit in the middle slot
source flow/crossbar.tcl
for {set eye 0} {$eye < 2} {incr eye} {
  for {set column 0} {$column < [column_count]} {incr column} {
    place_edge_pin [column_pin $eye $column {} {}] [slot_x $eye $column 1] 0
  }
}

# write bus pins in the side slots, in order from west to east
set write_pins {wr_valid wr_eye wr_row}
foreach bus {wr_addr wr_data} {
  set bits [llength [get_ports $bus*]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend write_pins "$bus\[$bit\]"
  }
}
set slots {}
for {set eye 0} {$eye < 2} {incr eye} {
  for {set column 0} {$column < [column_count]} {incr column} {
    lappend slots [slot_x $eye $column 0] [slot_x $eye $column 2]
  }
}
set step [expr {[llength $slots] / [llength $write_pins]}]
foreach pin $write_pins {
  set index [lsearch -exact $write_pins $pin]
  place_edge_pin $pin [lindex $slots [expr {$index * $step}]] 0
}

# clock, reset and scan pins on the west edge, near the crossbar edge
set y 2.028
foreach pattern {clk rst_n scan_en scan_in* scan_out*} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  foreach name [lsort -dictionary $names] {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.288 0.024} -force_to_die_boundary
    set y [expr {$y + 0.384}]
  }
}
