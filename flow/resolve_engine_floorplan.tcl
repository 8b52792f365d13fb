# Resolve engine: mesh macros at both ends, lane pins on the north and south edges

# outline
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_height [ord::dbu_to_microns [$core dy]]
set halo $::env(MACRO_HALO)

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc on_row {y} {
  global core_y
  expr {$core_y + 0.27 * round(($y - $core_y) / 0.27)}
}

# Mesh macros stand at the west and east ends, turned so their pins (on the macro's west edge) face
# inward. The descriptor macros sit inboard of them, halfway up, facing the same way.
set orientations $::env(MACRO_ORIENT)
lassign [macros_of fakeram_256x64] mesh_west mesh_east
lassign [size_of $mesh_west] mesh_width mesh_height
set y [on_row [expr {$core_y + ($core_height - $mesh_height) / 2}]]
place_macro -macro_name $mesh_west -location [list $core_x $y] -orientation [lindex $orientations 0]
set x [expr {0.054 * round(($core_right - $mesh_width) / 0.054)}]
place_macro -macro_name $mesh_east -location [list $x $y] -orientation [lindex $orientations 1]

lassign [macros_of fakeram7_64x28] descriptor_west descriptor_east
lassign [size_of $descriptor_west] descriptor_width descriptor_height
set y [on_row [expr {$core_y + ($core_height - $descriptor_height) / 2}]]
set x [expr {0.054 * round(($core_x + $mesh_width + 2 * $halo) / 0.054)}]
place_macro -macro_name $descriptor_west -location [list $x $y] -orientation [lindex $orientations 0]
set x [expr {0.054 * round(($core_right - $mesh_width - 2 * $halo - $descriptor_width) / 0.054)}]
place_macro -macro_name $descriptor_east -location [list $x $y] -orientation [lindex $orientations 1]

# lane pins beside the slice's column for the same bit: the first half of the lanes on the north edge
source flow/crossbar.tcl
set lanes [expr {[llength [get_ports req_valid*]] / 2}]
set north_lanes [expr {($lanes + 1) / 2}]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
for {set eye 0} {$eye < 2} {incr eye} {
  for {set column 0} {$column < [column_count]} {incr column} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set north [expr {$lane < $north_lanes}]
      set side_slot [expr {2 * ($north ? $lane : $lane - $north_lanes)}]
      place_edge_pin [column_pin $eye $column $lanes $lane] [slot_x $eye $column $side_slot] \
        [expr {$north ? $die_top : 0}]
    }
  }
}

# Lane slice numbers and the load port take the middle slots of the north edge, the lane slice numbers
# and the pixel port those of the south edge.
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_name $port]
  }
  lsort -dictionary $bits
}

set north_pins {}
set south_pins {}
for {set lane 0} {$lane < 2 * $lanes} {incr lane} {
  set pins [list "req_slice\[[expr {2 * $lane}]\]" "req_slice\[[expr {2 * $lane + 1}]\]"]
  if {$lane % $lanes < $north_lanes} {
    lappend north_pins {*}$pins
  } else {
    lappend south_pins {*}$pins
  }
}
lappend north_pins {*}[bus_bits load_*]
lappend south_pins {*}[bus_bits pix_*]

set middle_slots {}
for {set eye 0} {$eye < 2} {incr eye} {
  for {set column 0} {$column < [column_count]} {incr column} {
    lappend middle_slots [slot_x $eye $column 1]
  }
}
foreach {pins y} [list $north_pins $die_top $south_pins 0] {
  set step [expr {[llength $middle_slots] / [llength $pins]}]
  set index 0
  foreach pin $pins {
    place_edge_pin $pin [lindex $middle_slots [expr {$index * $step}]] $y
    incr index
  }
}

# clock, reset, scan and register pins on the west edge
set y [expr {0.012 + 0.048 * round(($core_y + 1) / 0.048)}]
foreach pattern {clk rst_n scan_en scan_in* scan_out* cfg_* stat_*} {
  foreach name [bus_bits $pattern] {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.288 0.024} -force_to_die_boundary
    set y [expr {$y + 0.384}]
  }
}
