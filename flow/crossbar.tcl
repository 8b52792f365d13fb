# Crossbar pin slots shared by the slice and the resolve engine

# Each crossbar column (one bit of one eye) takes three slots along the edge. The slice pin sits in the
# middle slot, so the resolve engine's lane pins for that bit can sit in the slots either side of it.
set slot_pitch 0.288
set pin_layer M5
set pin_size {0.024 0.288}

# request and return bits per eye and lane, from the ports
set request_bits [expr {[llength [get_ports req_data*]] / [llength [get_ports req_valid*]]}]
set return_bits [expr {[llength [get_ports ret_data*]] / [llength [get_ports ret_valid*]]}]

proc column_count {} {
  expr {2 + $::request_bits + $::return_bits}
}

# x of the slot, measured from the die's west edge: eye 0 to the west, eye 1 to the east
proc slot_x {eye column slot} {
  global slot_pitch
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set eye_slots [expr {3 * [column_count]}]
  set first [expr {($die_width - 2 * $eye_slots * $slot_pitch) / 2}]
  # snap to the M5 track grid (offset 0.012, pitch 0.048)
  set first [expr {0.012 + 0.048 * round(($first - 0.012) / 0.048)}]
  return [expr {$first + ($eye * $eye_slots + 3 * $column + $slot) * $slot_pitch}]
}

# port bit of a column, for the slice (lane {}) or for a resolve lane
proc column_pin {eye column lanes lane} {
  set request [expr {1 + $::request_bits}]
  set index [expr {$lane eq "" ? $eye : $eye * $lanes + $lane}]
  if {$column == 0} {
    return "req_valid\[$index\]"
  } elseif {$column < $request} {
    return "req_data\[[expr {$index * $::request_bits + $column - 1}]\]"
  } elseif {$column == $request} {
    return "ret_valid\[$index\]"
  }
  return "ret_data\[[expr {$index * $::return_bits + $column - $request - 1}]\]"
}

proc place_edge_pin {name x y} {
  global pin_layer pin_size
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
}
