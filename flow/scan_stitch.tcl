# Scan chains stitched by location, one clock domain each
set block [ord::get_db_block]

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops on the far side of a buffer or inverter count as the driver itself.
proc driving_flops {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend found [$inst getName]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[driving_flops [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# domain of every register, from the clocks as constrained
set domain [dict create]
foreach {clock count first} $::env(SCAN_CHAINS) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# The one flop that a net feeds through its D pin, past at most two gates that each feed only the
# next, or "" if the net feeds anything else. Scan inputs do not count.
proc only_follower {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set iterm [lindex $loads 0]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
    return [$inst getName]
  }
  if {$depth == 0 || [$master isSequential] || [$inst isBlock]} {
    return ""
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [only_follower [$output getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}

# A synchronizer's first stage takes its D from another domain only and feeds only the second stage.
# The chain must go straight on from it into that stage, never to another flop or to scan_out.
set follower [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan flop $name is in no clock domain of SCAN_CHAINS"
  }
  set own 0
  set foreign 0
  # The reset synchronizers' flops gate every first stage through its synchronous reset, so they
  # do not count as a source of the flop's own domain.
  foreach source [lsort -unique [driving_flops [[$inst findITerm D] getNet] 3]] {
    if {[string match DFFASR* [[[$block findInst $source] getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain $source] && [dict get $domain $source] eq [dict get $domain $name]} {
      incr own
    } else {
      incr foreign
    }
  }
  if {$foreign && !$own} {
    set next [only_follower [[$inst findITerm QN] getNet] 2]
    if {$next ne ""} {
      dict set follower $name $next
    }
  }
}
puts "synchronizer first stages kept ahead of their second stage: [dict size $follower]"
set leaders [dict create]
dict for {first second} $follower {
  dict set leaders $second $first
}

# port net past any port buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }

  # A scan input that the RTL leaves unread got no port buffer, so it gets one here beside its pin.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PORT_DRIVER)]
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master "input_$label"]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${label}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# The RTL ties scan_out low; the tie's net is cut at the last buffer or at the port.
proc connect_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set load_term ""
  set tie_net [$bterm getNet]
  while {1} {
    set driver [$tie_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "$name has no driver to replace"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set load_term [$inst findITerm A]
    set tie_net [$load_term getNet]
  }
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    error "$name is driven by [$inst getName], not by a tie"
  }
  if {$load_term eq ""} {
    $bterm disconnect
    $bterm connect $net
  } else {
    $load_term disconnect
    $load_term connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
  }
}

# The flops behind one clock gate share a branch of the tree, and a shift path between two branches
# needs hold buffers for their skew. With SCAN_ORDER = clock_gate, each gate's flops stay together in
# the chain, placed in it at their centre; free flops go by their own place.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

# flops that synthesis found known once the reset has settled (flow/reset_xlock.py)
set reset_known [dict create]
set handle [open $::env(RESET_KNOWN)]
foreach name [split [read $handle] \n] {
  if {$name ne ""} {
    # Verilog names as Yosys writes them; the database escapes their brackets
    if {[string index $name 0] eq "\\"} {
      set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    dict set reset_known $name 1
  }
}
close $handle
if {[dict size $reset_known] == 0} {
  error "$::env(RESET_KNOWN) lists no flop"
}

# serpentine order in bands across the core, split into chains of equal length
set band [ord::microns_to_dbu 5.4]
set by_gate [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock_gate"}]
foreach {clock count first} $::env(SCAN_CHAINS) {
  set units {}
  set centres [dict create]
  dict for {name flop_clock} $domain {
    set inst [$block findInst $name]
    if {$flop_clock ne $clock || ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $follower $name]} {
      continue
    }
    set group [expr {$by_gate ? [clock_group $inst] : ""}]
    if {$group ne ""} {
      lassign [flop_location $inst] x y
      dict lappend centres $group [list $x $y]
    }
  }
  dict for {group points} $centres {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set centres $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  dict for {name flop_clock} $domain {
    set inst [$block findInst $name]
    if {$flop_clock ne $clock || ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $follower $name]} {
      continue
    }
    lassign [flop_location $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set group [expr {$by_gate ? [clock_group $inst] : ""}]
    if {$group ne ""} {
      lassign [dict get $centres $group] group_x group_y
    } else {
      set group_x $x
      set group_y $y
    }
    set group_row [expr {$group_y / $band}]
    set group_key [expr {$group_row % 2 ? -$group_x : $group_x}]
    set unit [expr {[dict exists $leaders $name] ? [list [dict get $leaders $name] $name] : [list $name]}]
    lappend units [list $group_row $group_key $group $row $key $unit]
  }
  set units [lsort -integer -index 4 $units]
  set units [lsort -integer -index 3 $units]
  set units [lsort -index 2 $units]
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 5]]
  }

  # chains of equal length in that order
  set chains {}
  set members {}
  set stitched 0
  foreach unit $units {
    lappend members [lindex $unit 5]
    incr stitched [llength [lindex $unit 5]]
    # a chain closes once it holds its share, and never inside a synchronizer
    if {$stitched >= ($total * ([llength $chains] + 1) + $count - 1) / $count && [llength $chains] < $count - 1} {
      lappend chains $members
      set members {}
    }
  }
  lappend chains $members

  # Each chain ends on a flop that the reset sets: of the chain's single-flop units that synthesis
  # found known once the reset has settled (outside the synchronizers) and that come from a register
  # with a synchronous reset on an active-low input (the core reset here), the last in chain order
  # moves to the end. A chain with no such register of its own takes the one nearest its last flop
  # from another chain that has more than one. Such a flop is known from reset on, but its next
  # state may read registers without reset: the top's retire_hit compares the retire fields with the
  # resident tags, and in the four-state run its scan_out read unknown between the first allocation
  # and the first retire. The top therefore gates its own scan outputs with scan_mode once the
  # chains are reordered (flow/perentie_tbr_global_route.tcl).
  proc reset_tail {unit reset_known} {
    set name [lindex $unit 0]
    expr {[llength $unit] == 1 && [dict exists $reset_known $name] && ![string match *sync* $name]
          && [string match {*$_SDFF*_PN*} $name]}
  }
  set tails {}
  foreach members $chains {
    set tail -1
    for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
      if {[reset_tail [lindex $members $i] $reset_known]} {
        set tail $i
        break
      }
    }
    lappend tails $tail
  }
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $tails $chain] >= 0} {
      continue
    }
    set members [lindex $chains $chain]
    lassign [flop_location [$block findInst [lindex [lindex $members end] end]]] end_x end_y
    set best ""
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set pool [lindex $chains $other]
      set count 0
      foreach unit $pool {
        incr count [reset_tail $unit $reset_known]
      }
      if {$other == $chain || $count < 2} {
        continue
      }
      for {set i 0} {$i < [llength $pool]} {incr i} {
        set unit [lindex $pool $i]
        if {$i == [lindex $tails $other] || ![reset_tail $unit $reset_known]} {
          continue
        }
        lassign [flop_location [$block findInst [lindex $unit 0]]] x y
        set d [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $d < [lindex $best 2]} {
          set best [list $other $i $d]
        }
      }
    }
    if {$best eq ""} {
      error "scan chain [expr {$first + $chain}] on $clock: no register reset by rst_n to end it on"
    }
    lassign $best other i d
    set pool [lindex $chains $other]
    set unit [lindex $pool $i]
    lset chains $other [lreplace $pool $i $i]
    if {[lindex $tails $other] > $i} {
      lset tails $other [expr {[lindex $tails $other] - 1}]
    }
    lset chains $chain [concat $members [list $unit]]
    lset tails $chain [expr {[llength $members]}]
    puts "scan chain [expr {$first + $chain}] takes [lindex $unit 0] from chain [expr {$first + $other}]\
      as its tail, [format %.1f [expr {$d / 1000.0}]] um from its last flop"
  }
  set ordered {}
  foreach members $chains tail $tails {
    set unit [lindex $members $tail]
    lappend ordered [concat {*}[lreplace $members $tail $tail] $unit]
  }

  set lengths {}
  foreach names $ordered {
    set chain [llength $lengths]
    set previous ""
    foreach name $names {
      set inst [$block findInst $name]
      if {$previous eq ""} {
        [$inst findITerm SI] connect [port_net "scan_in\[[expr {$first + $chain}]\]"]
      } else {
        [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      }
      set previous $inst
    }
    connect_scan_out "scan_out\[[expr {$first + $chain}]\]" [[$previous findITerm QN] getNet]
    lappend lengths [llength $names]
    puts "scan chain [expr {$first + $chain}] ends on [$previous getName]"
  }
  puts "scan chains on $clock: [llength $lengths], lengths $lengths"
}
