# Hold buffers at listed pins of a routed, repaired layout (the top only, where a list exists)
#
# The level's own timing reads the partitions as views and counts the port budgets from the mean
# clock arrival at the top's registers. Flat timing (make flat-timing) reads every level's netlist,
# so that mean takes in the partitions' registers as well and can fall earlier; a scan input then
# reads less hold there than at sign-off. Where flat timing at FF reads a hold miss on a path of the
# top's own cells, its capture pin is listed in flow/LEVEL-REVISION.hold_pins (one pin a line, after
# a comment naming the run that read it), and this session puts a BUFx2 in front of each listed pin,
# beside it. Every other cell is locked while the new ones are legalized, and the nets on the new
# buffers lose their wires; the repair stage's route pass (flow/eco.tcl, ECO_PASS=route) then routes
# them incrementally, repairs shift-mode hold if it misses, fills and extracts.
#   ECO_IN        the routed database read (10_swap_vt)
#   ECO_NAME      the name of the results (10_hold): 10_hold_before.spef, 10_hold_func.odb
#   ECO_HOLD_PINS the list
source flow/setup.tcl
set eco_in $::env(ECO_IN)
set eco_name $::env(ECO_NAME)
read_db $out/$eco_in.odb
set block [ord::get_db_block]

set pins {}
set handle [open $::env(ECO_HOLD_PINS)]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line ne ""} {
    lappend pins $line
  }
}
close $handle
if {[llength $pins] == 0} {
  error "no pin in $::env(ECO_HOLD_PINS)"
}

remove_fillers
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set micron [$block getDbUnitsPerMicron]
set count 0
foreach name $pins {
  # the list names pins as the timing reports do; the database escapes the brackets in cell names
  set slash [string last / $name]
  set cell [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "hold pin $name: no such cell"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set pin [get_pins -quiet $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength $pin] != 1} {
    error "hold pin $name: no such pin, or not connected"
  }
  lassign [$iterm getAvgXY] ok x y
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name flat_hold_$count
  puts "hold buffer flat_hold_$count in front of $name (net [get_full_name $net])"
  incr count
}

# legalize the new cells with every other cell locked, then take the wires off their nets
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach pair $locked {
  [lindex $pair 0] setPlacementStatus [lindex $pair 1]
}
set touched 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "hold buffers: $count cells added, $touched nets to route again"
write_db $out/${eco_name}_func.odb

# the input's extraction, read by the route pass for the nets that keep their wires
set ::env(EXTRACT_DB) $out/$eco_in.odb
set ::env(EXTRACT_SPEF) $out/${eco_name}_before.spef
exec openroad -no_init -no_splash -exit flow/extract.tcl > $out/${eco_name}_before.log 2>@1
