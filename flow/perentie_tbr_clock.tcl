# Top clock tree: a balanced trunk up the west strip, a driver for each region's registers and gates on
# its leaves, and the builder's trees below those drivers and below every clock gate. Each partition's
# clock pin sits on a trunk of its own, delayed so that the partition's registers come level with the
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

# a chain of delay buffers ahead of a clock pin, grown or shortened to the length asked
proc set_chain_length {iterm length} {
  global chains delay_master delay_count
  set block [ord::get_db_block]
  set chain [expr {[dict exists $chains $iterm] ? [dict get $chains $iterm] : {}}]
  while {[llength $chain] > $length} {
    set last [lindex $chain end]
    set upstream [[$last findITerm A] getNet]
    set own [[$last findITerm Y] getNet]
    $iterm disconnect
    [$last findITerm A] disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $own
    $iterm connect $upstream
    set chain [lrange $chain 0 end-1]
  }
  while {[llength $chain] < $length} {
    set upstream [$iterm getNet]
    set buffer [odb::dbInst_create $block $delay_master "clkdelay_$delay_count"]
    set net [odb::dbNet_create $block "clkdelay_net_$delay_count"]
    incr delay_count
    $net setSigType CLOCK
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend chain $buffer
  }
  dict set chains $iterm $chain
}

# partition clock pins come off the net first
set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend partition_pins $iterm
  $iterm disconnect
}

# The top's registers sit in the west strip and in the gaps between the partitions (north strip,
# channels, south strip). The builder's tree for a net whose registers lie in two gaps spans the
# partition between them: it moved each clock gate to the middle of its registers, inside the partition,
# and its branch buffers landed on the partition's far edge, so leaf wires ran 50 to 70 um back to the
# other gap (the command unit's write data reached 464 ps of slew). Here every net that the builder sees
# lies in one region, and the regions hang on a trunk that is balanced by its structure.
set die [$block getCoreArea]
set outlines {}
foreach iterm $partition_pins {
  lappend outlines [[$iterm getInst] getBBox]
}
set west_edge [tcl::mathfunc::min {*}[lmap box $outlines { $box xMin }]]
set gaps {}
set floor [$die yMin]
foreach box [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $outlines] {
  lappend gaps [list $floor [$box yMin]]
  set floor [$box yMax]
}
lappend gaps [list $floor [$die yMax]]

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the gap that holds a height (a point inside a partition goes to the nearer gap)
proc gap_of {y} {
  global gaps
  set best 0
  set distance -1
  set index 0
  foreach gap $gaps {
    lassign $gap low high
    set away [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance < 0 || $away < $distance} {
      set best $index
      set distance $away
    }
    incr index
  }
  return $best
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock sinks on the port's net: registers and clock gates (the ring clock's test mux stays at the root)
set port_net [[$block findBTerm clk] getNet]
set registers {}
set gates {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lappend registers $iterm
  }
}
set gated {}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated $iterm
    }
  }
}

# The trunk spans the lowest and the highest gap that hold registers, which are the pixel and the tile
# ports' registers. It is a binary tree along the west strip's edge: every buffer sits in the middle of
# its two children, so each leaf is the same number of buffers and the same length of wire from the
# clock port. Leaves are at most 40 um apart.
set heights [dict create]
foreach iterm [concat $registers $gated] {
  lassign [sink_location $iterm] x y
  if {$x >= $west_edge} {
    dict lappend heights [gap_of $y] $y
  }
}
set ends [lmap {gap ys} $heights { mean $ys }]
set low [tcl::mathfunc::min {*}$ends]
set high [tcl::mathfunc::max {*}$ends]
set levels [expr {max(1, int(ceil(log(($high - $low) / [ord::microns_to_dbu 40]) / log(2))))}]
set pitch [expr {($high - $low) / double((1 << $levels) - 1)}]
set trunk_x [expr {$west_edge - [ord::microns_to_dbu 4]}]

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
proc trunk_buffer {name x y input} {
  global block trunk_master
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_$name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

set leaves {}
proc trunk_level {name low high level input} {
  global trunk_x levels leaves
  set buffer [trunk_buffer $name $trunk_x [expr {($low + $high) / 2}] $input]
  set output [[$buffer findITerm Y] getNet]
  if {$level == $levels} {
    lappend leaves [list [expr {($low + $high) / 2}] $output]
    return
  }
  set half [expr {($low + $high) / 2}]
  trunk_level ${name}0 $low $half [expr {$level + 1}] $output
  trunk_level ${name}1 $half $high [expr {$level + 1}] $output
}

# the root sits beside the clock port and drives the trunk's middle
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set top_root [trunk_buffer trunk_root [expr {[$port_box xMax] + [ord::microns_to_dbu 2]}] [$port_box yMin] $port_net]
trunk_level trunk [expr {$low - $pitch / 2}] [expr {$high + $pitch / 2}] 0 [[$top_root findITerm Y] getNet]
puts [format "clock trunk at x %.1f um, %d leaves from %.1f to %.1f um, %d levels" [ord::dbu_to_microns $trunk_x] \
  [llength $leaves] [ord::dbu_to_microns [expr {int($low)}]] [ord::dbu_to_microns [expr {int($high)}]] [expr {$levels + 1}]]

proc nearest_leaf {y} {
  global leaves
  set best 0
  for {set index 1} {$index < [llength $leaves]} {incr index} {
    if {abs([lindex $leaves $index 0] - $y) < abs([lindex $leaves $best 0] - $y)} {
      set best $index
    }
  }
  return $best
}

# A gap is one region, and the west strip is cut into one band a leaf.
proc region_of {iterm} {
  global west_edge
  lassign [sink_location $iterm] x y
  if {$x < $west_edge} {
    return west[nearest_leaf $y]
  }
  return gap[gap_of $y]
}

# Each clock gate whose registers lie in more than one region gets a copy in each further region, with
# the same enable and test enable. Every copy, and the original, is placed among its own registers.
set region_gates [dict create]
set clone_count 0
foreach gate $gates {
  set groups [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [region_of $iterm] $iterm
    }
  }
  set order {}
  dict for {region sinks} $groups {
    lappend order [list $region [llength $sinks]]
  }
  set order [lmap item [lsort -integer -decreasing -index 1 $order] { lindex $item 0 }]
  set first 1
  foreach region $order {
    set sinks [dict get $groups $region]
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set label [string map {\\ {} [ _ ] _ . _} [$gate getName]]
      set copy [odb::dbInst_create $block [$gate getMaster] "${label}_$region"]
      set net [odb::dbNet_create $block "${label}_${region}_gclk"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    set x [mean [lmap iterm $sinks { lindex [sink_location $iterm] 0 }]]
    set y [mean [lmap iterm $sinks { lindex [sink_location $iterm] 1 }]]
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    dict lappend region_gates $region [$copy findITerm CLK]
  }
}
puts "clock gates copied into a further region: $clone_count"

# Each region's free registers get a driver on the nearest leaf, and its clock gates others, so that
# a gated register passes the same number of cells as a free one (leaf, driver, gate or the builder's
# first buffer, the builder's tree). A gates' driver takes at most 12 neighbouring gates and gets no
# tree: one driver for the allocator's 120 entry gates came out 140 ps behind the rest.
set free [dict create]
foreach iterm $registers {
  dict lappend free [region_of $iterm] $iterm
}
set groups [dict create]
dict for {region sinks} $free {
  dict set groups ${region}_regs $sinks
}
dict for {region pins} $region_gates {
  set axis [expr {[string match west* $region] ? 1 : 0}]
  set pins [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [sink_location $a] $axis] - [lindex [sink_location $b] $axis]}
  }} $axis] $pins]
  set count [expr {int(ceil([llength $pins] / 12.0))}]
  set size [expr {int(ceil([llength $pins] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    dict set groups ${region}_gates$part [lrange $pins [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
}
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set tree_nets {}
set free_drivers {}
dict for {label sinks} $groups {
  set x [mean [lmap iterm $sinks { lindex [sink_location $iterm] 0 }]]
  set y [mean [lmap iterm $sinks { lindex [sink_location $iterm] 1 }]]
  set leaf [lindex $leaves [nearest_leaf $y] 1]
  set driver [odb::dbInst_create $block $driver_master clkbuf_$label]
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$label]
  $net setSigType CLOCK
  [$driver findITerm A] connect $leaf
  [$driver findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  if {[string match *_regs $label]} {
    lappend tree_nets [$net getName]
    lappend free_drivers $driver
  }
}

# every gated net, and the ring clock's net behind its test mux
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend tree_nets [[$output getNet] getName]
    }
  }
}
puts "builder nets: [llength $tree_nets]"

# names go in as the database spells them, hence a plain string rather than a Tcl list
clock_tree_synthesis {*}[clock_tree_args] -clk_nets [join $tree_nets " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partitions' insertion delay is most of the top's own, so their pins cannot hang below the top's
# tree. A trunk buffer beside the clock port drives one buffer beside each partition's pin, and a
# chain of delay buffers ahead of that buffer brings the pin to its target.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set trunk [odb::dbInst_create $block $trunk_master clkbuf_partition_trunk]
$trunk setLocation [expr {[$port_box xMax] + 2000}] [$port_box yMin]
$trunk setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clk_partition_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect [[$block findBTerm clk] getNet]
[$trunk findITerm Y] connect $trunk_net

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set taps {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set label [$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_partition_$label"]
  $buffer setLocation [expr {[$box xMin] - 2000}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clk_partition_$label"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend taps [list [$buffer findITerm A] $iterm]
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set chains [dict create]
set delay_count 0

# The builder's roots come off the port's net onto a net of their own behind one delay buffer, so
# that the port drives two loads and the top tree can be moved later as a whole.
set port_net [[$block findBTerm clk] getNet]
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $trunk} {
    lappend roots $iterm
  }
}
set root_net [odb::dbNet_create $block clk_top_root]
$root_net setSigType CLOCK
foreach iterm $roots {
  $iterm disconnect
  $iterm connect $root_net
}
set first [odb::dbInst_create $block $delay_master clkdelay_root]
$first setLocation {*}[$top_root getLocation]
$first setPlacementStatus PLACED
[$first findITerm A] connect $port_net
[$first findITerm Y] connect $root_net
set root_input [$first findITerm A]
estimate_parasitics -placement

# Chains grow or shrink by the delay that one buffer measured in the pass before (35 ps to start
# with), and stop within half a buffer of their target. Each item is {name measure input target},
# and every pass moves all of them before the parasitics are estimated again.
proc balance {items} {
  global chains
  set state [dict create]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set moved 0
    set worst 0.0
    foreach item $items {
      lassign $item name measure input target
      set arrival [{*}$measure]
      set length [expr {[dict exists $chains $input] ? [llength [dict get $chains $input]] : 0}]
      set step 35.0
      if {[dict exists $state $input]} {
        lassign [dict get $state $input] last_arrival last_length step
        if {$length != $last_length} {
          set step [expr {min(60.0, max(15.0, ($arrival - $last_arrival) / ($length - $last_length)))}]
        }
      }
      set wanted [expr {max(0, $length + int(round(($target - $arrival) / $step)))}]
      set worst [expr {max($worst, abs($target - $arrival))}]
      dict set state $input [list $arrival $length $step]
      if {$wanted != $length} {
        set_chain_length $input $wanted
        incr moved
      }
    }
    puts [format "balance pass %d: %d of %d chains changed, worst %.1f ps off target" $pass $moved \
      [llength $items] $worst]
    estimate_parasitics -placement
    if {$moved == 0} {
      break
    }
  }
}

# register clock pins below a clock net, through buffers and clock gates
proc registers_below {net} {
  set pins {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
          set output_net [[$inst findITerm $output] getNet]
          if {$output_net ne "NULL"} {
            lappend next $output_net
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  return $pins
}

proc median_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  lindex $arrivals [expr {[llength $arrivals] / 2}]
}

# The free registers of each region and the registers of each gate come level with the latest of
# them, by a chain ahead of the region's driver or of the gate.
set branches {}
foreach driver $free_drivers {
  lappend branches [list [$driver findITerm A] [registers_below [[$driver findITerm Y] getNet]]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend branches [list [$inst findITerm CLK] [registers_below $net]]
    }
  }
}
set medians {}
foreach branch $branches {
  lassign $branch iterm pins
  if {[llength $pins] > 0} {
    lappend medians [list [[$iterm getInst] getName] [median_arrival $pins] [llength $pins]]
  }
}
set medians [lsort -real -decreasing -index 1 $medians]
set latest_branch [lindex $medians 0 1]
foreach item [lrange $medians 0 7] {
  puts [format "latest branches: %s %.1f ps (%d registers)" {*}$item]
}
set items {}
foreach branch $branches {
  lassign $branch iterm pins
  if {[llength $pins] > 0} {
    lappend items [list [[$iterm getInst] getName] [list median_arrival $pins] $iterm $latest_branch]
  }
}
puts [format "%d region drivers and clock gates balanced to %.1f ps" [llength $items] $latest_branch]
balance $items

# Each partition's registers sit at its pin's arrival plus its own insertion delay. Where the slowest
# of them comes after the top's registers, the root's chain moves the whole top tree later (the port
# budgets follow its mean arrival); the other partitions then get chains of their own to come level.
set top_arrival [median_register_arrival]
set latest $top_arrival
foreach iterm $partition_pins {
  set latency [partition_latency [[[$iterm getInst] getMaster] getName]]
  set latest [expr {max($latest, [pin_arrival $iterm] + $latency)}]
}
puts [format "partition registers up to %.1f ps, top registers at %.1f ps" $latest $top_arrival]
balance [list [list "top registers" median_register_arrival $root_input $latest]]
set top_arrival [median_register_arrival]
puts "top registers: median clock arrival [format %.1f $top_arrival] ps"

set items {}
foreach tap $taps {
  lassign $tap input iterm
  set inst [$iterm getInst]
  set target [expr {$top_arrival - [partition_latency [[$inst getMaster] getName]]}]
  lappend items [list "[$inst getName] clock pin" [list pin_arrival $iterm] $input $target]
}
balance $items
foreach tap $taps {
  lassign $tap input iterm
  set inst [$iterm getInst]
  set target [expr {$top_arrival - [partition_latency [[$inst getMaster] getName]]}]
  puts [format "%s clock pin at %.1f ps, target %.1f ps" [$inst getName] [pin_arrival $iterm] $target]
}

# In scan mode the test clock mux passes clk to the ring node. Its clk input sits on the root net,
# ahead of the top tree, so the ring node's registers were clocked about 290 ps before the core's in
# shift mode (hold -286 ps into the core registers and -178.7 ps at ring_out_data on the routed top of
# commit 8b1da88). A chain ahead of that input brings them level with the top's registers with
# scan_mode at 1; in functional mode the mux passes ring_clk, and the chain carries no clock.
set ring_mux_inputs {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] &&
      ![string match ICG* [$master getName]] && ![$master isSequential]} {
    lappend ring_mux_inputs $iterm
  }
}
set ring_nets {}
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend ring_nets [$output getNet]
    }
  }
}
if {[llength $ring_mux_inputs] != 1 || [llength $ring_nets] != 1} {
  error "ring node clock: expected one mux input on the root net and one mux output, found\
    [llength $ring_mux_inputs] and [llength $ring_nets]"
}
set ring_pins [registers_below [lindex $ring_nets 0]]
proc ring_shift_arrival {} {
  global ring_pins
  set_case_analysis 1 [get_ports scan_mode]
  set arrival [median_arrival $ring_pins]
  set_case_analysis 0 [get_ports scan_mode]
  return $arrival
}
puts [format "ring node: %d registers at %.1f ps in scan mode, top registers at %.1f ps" \
  [llength $ring_pins] [ring_shift_arrival] $top_arrival]
balance [list [list "ring node in scan mode" ring_shift_arrival [lindex $ring_mux_inputs 0] $top_arrival]]
set ring_chain [expr {[dict exists $chains [lindex $ring_mux_inputs 0]] ?
  [llength [dict get $chains [lindex $ring_mux_inputs 0]]] : 0}]
puts [format "ring node: %.1f ps in scan mode after a chain of %d buffers" [ring_shift_arrival] $ring_chain]

# Setup repair swapped some of the tree's buffers to SLVT, which moved their branches by up to 40 ps
# against the rest, so the tree is held as built. global_connect skips cells held so, so the tree's
# buffers are tied to the supplies first.
global_connect
set_dont_touch [get_cells -quiet {clkbuf_* clkdelay_*}]

# The port budgets were set against the mean arrival before the tree existed, and so against a register
# chosen at random. Read the level's port constraints again (after the mode's clocks, which stay) so
# that the repairs that follow time the ports against the tree's mean arrival, as sign-off does.
foreach file [lrange $::env(SDC_FUNC) 1 end] {
  read_sdc $file
}
