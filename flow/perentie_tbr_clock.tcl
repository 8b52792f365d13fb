# Top clock tree: the builder's tree for the top's own registers, balanced gate by gate with delay
# chains, and each partition's clock pin on a trunk of its own, delayed so that the partition's
# registers come level with the top's. Sourced by the clock-tree stage in place of the blocks' procedure.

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

clock_tree_synthesis {*}[clock_tree_args]

# The builder delays whole branches to balance its clock-gate tree against the free registers, and here
# it overshot: the free registers came out 300 ps behind the gated ones, through eight delay buffers.
# Without them the middle 90% of the top's registers spread over about 220 ps.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
puts "builder's delay buffers removed: [llength $delay_buffers]"
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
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
$first setLocation {*}[[[lindex $roots 0] getInst] getLocation]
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

# The builder gives the free registers a tree of their own (clk_regs) beside the clock gates' tree and
# balanced the two with delay buffers that overshot. Without those, the gated registers spread over
# 300 ps at SS (a gate's subtree is two to five levels deep), and hold repair stopped on paths between
# early and late branches. Each gate, and the free registers' root, gets a chain that brings its
# registers' median level with the latest one's.
set gate_inputs {}
set front [list $root_net]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gate_inputs $iterm
      } elseif {[string match BUF* $master] && [[$iterm getInst] getName] ne "clkbuf_regs_0_clk"} {
        set output_net [[[$iterm getInst] findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend next $output_net
        }
      }
    }
  }
  set front $next
}
set branches {}
foreach iterm $roots {
  if {[[$iterm getInst] getName] eq "clkbuf_regs_0_clk"} {
    lappend branches [list $iterm [registers_below [[[$iterm getInst] findITerm Y] getNet]]]
  }
}
foreach iterm $gate_inputs {
  lappend branches [list $iterm [registers_below [[[$iterm getInst] findITerm GCLK] getNet]]]
}
set latest_branch 0.0
foreach branch $branches {
  lassign $branch iterm pins
  if {[llength $pins] > 0} {
    set latest_branch [expr {max($latest_branch, [median_arrival $pins])}]
  }
}
set items {}
foreach branch $branches {
  lassign $branch iterm pins
  if {[llength $pins] > 0} {
    lappend items [list [[$iterm getInst] getName] [list median_arrival $pins] $iterm $latest_branch]
  }
}
puts [format "%d clock gates and the free registers' root balanced to %.1f ps" [llength $gate_inputs] \
  $latest_branch]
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

# The port budgets were set against the mean arrival before the tree existed, and so against a register
# chosen at random. Read the level's port constraints again (after the mode's clocks, which stay) so
# that the repairs that follow time the ports against the tree's mean arrival, as sign-off does.
foreach file [lrange $::env(SDC_FUNC) 1 end] {
  read_sdc $file
}
