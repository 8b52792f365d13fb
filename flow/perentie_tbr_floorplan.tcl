# Top: partitions in one column north to south, strips and channels for the top's own logic

set block [ord::get_db_block]
set row 0.27

# Partition sizes come from their abstracts. Strips are rounded to whole rows, and each channel to the
# whole rows that fit in its width less 0.1 um, because place_macro may move a block up by a few tens
# of nanometres onto its own grid.
set column_x [expr {0.054 * round($::env(WEST_STRIP) / 0.054)}]
set column_width 0.0
set southward {}
foreach {name orientation} $::env(PARTITIONS) {
  set master [[$block findInst $name] getMaster]
  set column_width [expr {max($column_width, [ord::dbu_to_microns [$master getWidth]])}]
  set southward [linsert $southward 0 [list $name $orientation [ord::dbu_to_microns [$master getHeight]]]]
}
set y [expr {$row * round($::env(SOUTH_STRIP) / $row)}]
set places {}
foreach part $southward {
  lassign $part name orientation part_height
  lappend places $name $orientation $y
  dict set bottom $name $y
  set part_top [expr {$y + $part_height}]
  set y [expr {$row * floor(($part_top + $::env(CHANNEL) - 0.1) / $row)}]
}
set die_height [expr {$row * ceil(($part_top + $::env(NORTH_STRIP)) / $row)}]

# The core stands four rows in from the die, so the outer rails keep their vias, and the die reaches
# that far past the partitions' east edge.
set margin 1.08
set die_width [expr {0.054 * ceil(($column_x + $column_width + $margin) / 0.054)}]

# outline
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts "die [format %.3f $die_width] x [format %.3f $die_height] um"

# partitions
foreach {name orientation y} $places {
  place_macro -macro_name $name -location [list $column_x $y] -orientation $orientation
}

proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_name $port]
  }
  lsort -dictionary $bits
}

# Spread a list of pins evenly along a stretch of one edge, on that edge's track grid.
proc spread_pins {pins edge from to} {
  set count [llength $pins]
  set pitch [expr {($to - $from) / $count}]
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      north { place_pin -pin_name $pin -layer M5 -location [list [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}] [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.288} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}] 0] -pin_size {0.024 0.288} -force_to_die_boundary }
      west { place_pin -pin_name $pin -layer M4 -location [list 0 [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]] -pin_size {0.288 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

# tile stream along the north edge, pixel stream along the south edge, over the partition column
spread_pins [concat [bus_bits tile_tvalid] [bus_bits tile_tready] [bus_bits tile_tlast] [bus_bits tile_tuser*] \
  [bus_bits tile_tdata*]] north $column_x $die_width
spread_pins [concat [bus_bits pix_tvalid] [bus_bits pix_tready] [bus_bits pix_tlast] [bus_bits pix_tuser*] \
  [bus_bits pix_tdata*]] south $column_x $die_width

# West edge, south to north: scan, then clocks and resets level with the resolve engine, then the ring.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "resolve_engine"} {
    set resolve_y [dict get $bottom [$inst getName]]
  }
}
spread_pins [concat [bus_bits scan_mode] [bus_bits scan_en] [bus_bits scan_in*] [bus_bits scan_out*]] west \
  [expr {$resolve_y - 40}] [expr {$resolve_y - 4}]
spread_pins [list clk rst_n ring_clk ring_rst_n] west $resolve_y [expr {$resolve_y + 4}]
spread_pins [concat [bus_bits ring_in*] [bus_bits ring_out*]] west [expr {$resolve_y + 8}] [expr {$resolve_y + 20}]
