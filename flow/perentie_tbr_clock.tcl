# Top clock tree: the builder's tree for the top's own registers, then each partition's clock pin on a
# trunk of its own, delayed so that the partition's registers come level with the top's. Sourced by the
# clock-tree stage in place of the blocks' procedure.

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

set top_arrival [median_register_arrival]
puts "top registers: median clock arrival [format %.1f $top_arrival] ps"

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
  set target [expr {$top_arrival - [partition_latency [[$inst getMaster] getName]]}]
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
  lappend taps [list [$buffer findITerm A] $iterm $target]
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set chains [dict create]
set delay_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  foreach tap $taps {
    lassign $tap input iterm target
    set arrival [pin_arrival $iterm]
    set length [expr {[dict exists $chains $input] ? [llength [dict get $chains $input]] : 0}]
    set wanted [expr {max(0, $length + int(round(($target - $arrival) / 25.0)))}]
    puts [format "pass %d: %s clock pin at %.1f ps, target %.1f ps, %d delay buffers" $pass \
      [[$iterm getInst] getName] $arrival $target $length]
    set_chain_length $input $wanted
  }
  estimate_parasitics -placement
}
foreach tap $taps {
  lassign $tap input iterm target
  puts [format "%s clock pin at %.1f ps, target %.1f ps" [[$iterm getInst] getName] [pin_arrival $iterm] $target]
}
