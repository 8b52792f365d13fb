# Top clock tree: the builder's tree for the top's own registers, then each partition's clock pin on a
# buffer of its own, fed from the tree net whose arrival leaves the partition's registers level with the
# top's. Sourced by the clock-tree stage in place of the blocks' procedure.

# the top's registers, by their median arrival at the slow corner
proc median_register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  lindex $arrivals [expr {[llength $arrivals] / 2}]
}

proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# each partition's own insertion delay, written with its views
proc partition_latency {master} {
  set handle [open $::env(BUILD)/$master-$::env(REVISION)/abstract/${master}_ss_latency.txt]
  set latency [string trim [read $handle]]
  close $handle
  return $latency
}

proc choose_feed {root target x y offset} {
  set best {}
  set best_cost -1
  foreach net [concat [list $root] [clock_tree_nets $root]] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set arrival 0.0
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set location [list [$box xMin] [$box yMin]]
    } else {
      set arrival [pin_arrival [$driver findITerm Y]]
      set location [$driver getLocation]
    }
    if {![string is double -strict $arrival]} {
      continue
    }
    # microns of wire cost about 0.1 ps each on M5, and distance also counts against the net's load
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / 1000.0}]
    set cost [expr {abs($arrival + $offset + 0.1 * $distance - $target) + 0.05 * $distance}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# nets below the root reached through buffers only, never below a clock gate
proc clock_tree_nets {root} {
  set nets {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_partition_* [$inst getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            lappend nets [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $nets
}


# partition clock pins come off the net first
set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend partition_pins $iterm [$iterm getNet]
  $iterm disconnect
}

clock_tree_synthesis {*}[clock_tree_args]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set top_arrival [median_register_arrival]
puts "top registers: median clock arrival [format %.1f $top_arrival] ps"

# Candidates are the nets of the free tree, above every clock gate. A buffer and the short wire to the
# pin add about 30 ps, which the first pass estimates and the second corrects from the timer.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set taps {}
foreach {iterm root} $partition_pins {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set target [expr {$top_arrival - [partition_latency $master]}]
  set box [$iterm getBBox]
  set x [expr {[$box xMin] - 2000}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set label [$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_partition_$label"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clk_partition_$label"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend taps [list $buffer $iterm $root $target $x $y]
}

set offsets [dict create]
foreach tap $taps {
  dict set offsets [lindex $tap 0] 30.0
}
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach tap $taps {
    lassign $tap buffer iterm root target x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set feed [choose_feed $root $target $x $y [dict get $offsets $buffer]]
    $input connect $feed
  }
  estimate_parasitics -placement
  foreach tap $taps {
    lassign $tap buffer iterm root target x y
    set arrival [pin_arrival $iterm]
    set feed_driver [net_driver [[$buffer findITerm A] getNet]]
    set feed_arrival [expr {$feed_driver eq "NULL" ? 0.0 : [pin_arrival [$feed_driver findITerm Y]]}]
    dict set offsets $buffer [expr {$arrival - $feed_arrival}]
    puts [format "pass %d: %s clock pin at %.1f ps, target %.1f ps, fed from %s" $pass [[$iterm getInst] getName] \
      $arrival $target [[[$buffer findITerm A] getNet] getName]]
  }
}
