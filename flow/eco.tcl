# Repair stage on the routed database, in rounds (ECO_IN, the routed database a round starts from, and
# ECO_NAME, the name of its results: 9_route and 10_eco for the first, 10_eco and 10_eco2 for the
# second, 10_eco2 and 10_eco3 for the third), each in two sessions (ECO_PASS):
#   func   reads the routed layout (ECO_IN.odb) on its extraction with the functional constraints,
#          swaps thresholds, repairs slew, capacitance and hold, legalizes the changed cells and takes
#          the wires off every net whose pins changed or moved (ECO_NAME_func.odb, not routed);
#   route  reads that with the scan shift mode's constraints where the level has them, repairs hold
#          in that mode, and routes the changed nets again, incrementally (ECO_NAME.odb).
# A round repairs nets it adds with their pin loads only, since they have no parasitics before they
# are routed; each later round repairs what the earlier one's routes still miss.
# Two sessions, since a port's delay set against a reference pin (the port budgets at the mean clock
# arrival) can be neither replaced nor unset in OpenSTA, and the top's ring ports are timed on
# ring_clk in the functional mode and on clk in shift mode.
source flow/setup.tcl
set_thread_count $::env(ROUTE_THREADS)
set pass $::env(ECO_PASS)
set shift [expr {$pass eq "route" && [info exists ::env(SDC_SHIFT)] && $::env(SDC_SHIFT) ne ""}]
set eco_in $::env(ECO_IN)
set eco_name $::env(ECO_NAME)
read_db $out/[expr {$pass eq "func" ? $eco_in : "${eco_name}_func"}].odb
set ::clock_tree_built 1
if {$shift} {
  # the shift mode's constraints as sign-off reads them: scan_mode held at 1 and scan_en timed
  foreach file $::env(SDC_SHIFT) {
    read_sdc $file
  }
} else {
  read_constraints
}
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTING_ADJUSTMENT)
# A level can give the incremental route more of its top layer, the only one over the partitions at the
# top (ECO_TOP_LAYER_ADJUSTMENT).
if {[info exists ::env(ECO_TOP_LAYER_ADJUSTMENT)] && $::env(ECO_TOP_LAYER_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment $top_layer $::env(ECO_TOP_LAYER_ADJUSTMENT)
}
source flow/route_bands.tcl
set block [ord::get_db_block]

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

# Each cell's master and place, so that the cells a repair adds, resizes or moves can be found
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Cells that the repair left as they were are locked while the new and resized ones are legalized;
# then every net on a new, resized or moved cell, and each net in extra, loses its wires.
proc legalize_and_unroute {before extra} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && $status ni {LOCKED FIRM COVER}} {
      lappend locked [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach pair $locked {
    [lindex $pair 0] setPlacementStatus [lindex $pair 1]
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again ($destroyed had wires)"
}

if {$pass eq "func"} {
  extract ${eco_name}_before $out/$eco_in.odb
  # The port budgets' reference register is chosen when the constraints are read, from the parasitics
  # then known, so they are read again on the extraction. Sign-off chooses it one corner at a time,
  # and this session holds two corners, so the choice can still differ: on the slice's routed final
  # drop the flow chose g_eye[1].u_filter.g_channel[0].u_channel.value[1] and sign-off write_data[7].
  foreach file [lrange $::env(SDC_FUNC) 1 end] {
    read_sdc $file
  }
  puts "routed, extracted:"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators

  # Threshold swaps first (flow/vt_swap.tcl), which need no new routing.
  source flow/vt_swap.tcl
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$misses == 0} {
    puts "threshold swaps: [vt_swap::run 5] cells"
  }
  set hold [sta::worst_slack -min]
  puts "slew and capacitance misses $misses, worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f $hold] ps (the constraints count in ps)"

  # Nets that the detailed router left with a marker are routed again too.
  set marked {}
  set handle [open $out/${eco_in}_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni $marked} {
          lappend marked $name
        }
      }
    }
  }
  close $handle
  puts "nets with routing markers: [llength $marked]"

  # An output port that shares its net with other loads (the top's scan reordering hangs a chain's
  # scan output on its last register's net, which also feeds that register's own logic) gets a
  # buffer of its own, as every other port has.
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] > 1} {
      lappend bare $bterm
    }
  }
  puts "output ports without a buffer of their own: [llength $bare]"

  if {$misses == 0 && $hold >= -$::env(REROUTE_HOLD_PS) && [llength $marked] == 0 && [llength $bare] == 0} {
    puts "no functional repair that needs routing"
    write_db $out/${eco_name}_func.odb
    exit
  }
  remove_fillers
  set before [cell_states]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  foreach bterm $bare {
    set port [$bterm getName]
    set label [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master "port_buffer_$label"]
    set net [odb::dbNet_create $block [expr {[$block findNet $port] eq "NULL" ? $port : "${label}_port"}]]
    [$buffer findITerm A] connect [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    [$buffer findITerm Y] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "port buffer on $port"
  }
  # Nets that the repair adds or changes have no parasitics until they are routed, so the repair sees
  # them with pin loads only; the report after routing gives the real figures. Setup is not repaired
  # here: on the extracted layout OpenROAD's setup repair stopped with a segmentation fault at the
  # resolve engine and at the slice's final drop, with and without buffering, so setup is closed
  # before routing. Slew and capacitance are repaired to ECO_REPAIR_MARGIN_PCT: these parasitics are
  # the routed ones, where the earlier stages' margins allow for estimates.
  # Nets routed round a partition get a repeater at the middle of their route (flow/eco_repeat.tcl)
  # before the repair buffers on straight lines.
  source flow/eco_repeat.tcl
  puts "detour repeaters: [eco_repeat::run]"
  repair_design -slew_margin $::env(ECO_REPAIR_MARGIN_PCT) -cap_margin $::env(ECO_REPAIR_MARGIN_PCT)
  # Hold is repaired, to the margin, only on a miss, as in the shift-mode pass. A layout sent here by a
  # port buffer alone took 959 hold buffers at the resolve engine's final drop (hold was +7.8 ps), and
  # setup fell from +14.6 to -1.9 ps in the flow's report.
  if {$hold < -$::env(REROUTE_HOLD_PS)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5
  }
  legalize_and_unroute $before $marked
  write_db $out/${eco_name}_func.odb
  exit
}

# route pass: the routed layout's extraction for the nets that kept their wires
read_spef $out/${eco_name}_before.spef
if {$shift} {
  foreach file [lrange $::env(SDC_SHIFT) 1 end] {
    read_sdc $file
  }
  puts "shift mode, before this pass:"
  report_worst_slack -min
  report_checks -path_delay min -format end -group_path_count 10
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted $net
  }
}
set hold [expr {$shift ? [sta::worst_slack -min] : 0}]
puts "nets to route: [llength $unrouted], worst shift-mode hold slack [format %.1f $hold] ps"
if {[llength $unrouted] == 0 && $hold >= -$::env(REROUTE_HOLD_PS)} {
  puts "no repair that needs routing: the routed layout is kept"
  write_db $out/$eco_name.odb
  # the router's last markers stand for this round's result as well
  file copy -force $out/${eco_in}_drc.rpt $out/${eco_name}_drc.rpt
  exit
}

remove_fillers
set before [cell_states]
global_route -start_incremental
# The nets that the functional pass left without wires join the incremental route. The router takes
# only nets changed after its start (a pin taken off and put back did not count: on the slice's base
# 219 such nets were left unrouted and open), so each is made again under its own name, with its
# pins moved over.
set remade 0
foreach net $unrouted {
  set name [$net getName]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  $net rename "${name}_unrouted"
  set new [odb::dbNet_create $block $name]
  $new setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new setNonDefaultRule [$net getNonDefaultRule]
  }
  # cells held do-not-touch (the top's clock-tree cells) are freed for the move and held again
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $new
    $inst setDoNotTouch $held
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $new
  }
  odb::dbNet_destroy $net
  incr remade
}
puts "nets made again for routing: $remade"
if {$hold < -$::env(REROUTE_HOLD_PS)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5
}
legalize_and_unroute $before {}
global_route -end_incremental -congestion_report_file $out/${eco_name}_congestion.rpt

# A net that keeps its wires keeps none of the tree's non-default rules for this route: its wires
# already meet the rule, while the router checked them against the rule's double spacing at the
# power rails (on the top's final drop, 946 nets with such rules, the first pass of an incremental
# route counted 3,174 markers, most of them M1 and M2 spacing between those kept clock wires and
# VDD or VSS, and the second pass 2,439). Nets routed again here keep their rule. The rules are put
# back once the routing ends.
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ruled [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
puts "non-default rules set aside on nets that keep their wires: [llength $ruled]"

# The router can stop before its first pass on a pin left without an access point (DRT-1231), on a
# net that the repair did not touch: that net loses its wires too, and the router starts again. The
# pin is read from this stage's log, the only place the router names it.
set limit {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set limit [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $out/${eco_name}_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1 {*}$limit} message]} {
    break
  }
  set handle [open $::env(ECO_LOG)]
  set pin ""
  foreach line [split [read $handle] \n] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $handle
  if {$pin eq "" || $attempt > 20} {
    error "detailed routing stopped: $message"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "detailed routing stopped on pin $pin, whose cell is not found"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  puts "repair: pin $pin has no access point, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach pair $ruled {
  [lindex $pair 0] setNonDefaultRule [lindex $pair 1]
}

# Every net with two pins or more has wires again, or the stage fails.
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "[llength $open] nets left without wires after routing: [lrange $open 0 9]"
}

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
write_db $out/$eco_name.odb

extract ${eco_name}_after $out/$eco_name.odb
puts "after the repair, extracted[expr {$shift ? ", shift mode" : ""}]:"
report_worst_slack -max
report_worst_slack -min
