# No routing between the core and a die edge without pins. The abstract's blockage reaches as far as
# any wire, so wires there took 0.94 um from the top's channel beside the slice's north edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set pinned {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { lappend pinned north }
      if {[$box yMin] <= [$die yMin]} { lappend pinned south }
      if {[$box xMax] >= [$die xMax]} { lappend pinned east }
      if {[$box xMin] <= [$die xMin]} { lappend pinned west }
    }
  }
}
set bands [dict create \
  north [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
  south [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
  east [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]] \
  west [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]]]
foreach edge {north south east west} {
  if {$edge in $pinned} {
    continue
  }
  set region {}
  foreach coordinate [dict get $bands $edge] {
    lappend region [ord::dbu_to_microns $coordinate]
  }
  for {set layer 2} {$layer <= [string range $top_layer 1 end]} {incr layer} {
    set_global_routing_region_adjustment $region -layer M$layer -adjustment 1.0
  }
  puts "no routing beyond the core at the $edge edge"
}
