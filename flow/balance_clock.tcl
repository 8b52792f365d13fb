# Clock groups balanced after the tree is built, before the port constraints are read again
#
# The tree builder balances each clock gate's subtree against the free registers by its own delay
# estimate, and missed by 50 to 120 ps: in the resolve engine's final drop the free registers, behind a
# chain of the builder's delay buffers, came 60 ps after most gated ones and 120 ps after the earliest,
# so that return-sample registers missed hold from ret_valid by 74 ps. Here each group of registers (the
# free ones, and those behind each clock gate) is measured on the placement's parasitics and moved
# towards the mean arrival of all registers, which is where the port budgets are set: the free group by
# taking off or adding one of the delay buffers ahead of its tree, a gated group by a buffer ahead of its
# clock gate, one step a group and round, until every group is within half a step of the mean.

proc register_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return other
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The builder's delay buffers ahead of the free registers' tree, nearest the tree first
proc free_chain {} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      while {$net ne "NULL" && [net_fanout $net] == 1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match delaybuf* [$driver getName]]} {
          break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
      }
      return [list $inst $chain]
    }
  }
  return [list "" {}]
}

proc insert_clock_buffer {master pin name} {
  set block [ord::get_db_block]
  set input [$pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  set location [[$pin getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

proc remove_clock_buffer {buffer} {
  set block [ord::get_db_block]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc balance_clock_groups {step_ps rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate_delay [$db findMaster BUFx4_ASAP7_75t_R]
  set chain_delay [$db findMaster BUFx12_ASAP7_75t_R]
  set registers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match SDF* $master] || [string match DFF* $master]) && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  set_propagated_clock [all_clocks]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set sums [dict create]
    set counts [dict create]
    set total 0.0
    foreach inst $registers {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        continue
      }
      set group [register_group $inst]
      dict incr counts $group
      dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $arrival}]
      set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [tcl::mathop::+ {*}[dict values $counts]]}]
    set moves 0
    dict for {group sum} $sums {
      set group_mean [expr {$sum / [dict get $counts $group]}]
      set offset [expr {$group_mean - $mean}]
      if {abs($offset) <= $step_ps / 2.0} {
        continue
      }
      if {$group eq "free"} {
        lassign [free_chain] root chain
        if {$offset > 0 && [llength $chain] > 0} {
          remove_clock_buffer [lindex $chain 0]
          incr moves
        } elseif {$offset < 0 && $root ne ""} {
          insert_clock_buffer $chain_delay [$root findITerm A] "balance_${round}_free"
          incr moves
        }
      } elseif {$group ne "other" && $offset < 0} {
        set gate [$block findInst $group]
        set label [string map {\\ {} [ _ ] _ . _} $group]
        insert_clock_buffer $gate_delay [$gate findITerm CLK] "balance_${round}_$label"
        incr moves
      }
    }
    puts [format "clock balance, round %d: mean %.1f ps, %d groups moved" $round $mean $moves]
    if {$moves == 0} {
      break
    }
  }
  # the groups as they end
  estimate_parasitics -placement
  set sums [dict create]
  set counts [dict create]
  foreach inst $registers {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      continue
    }
    set group [register_group $inst]
    dict incr counts $group
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $arrival}]
  }
  dict for {group sum} $sums {
    puts [format "clock group %s: %d registers, mean %.1f ps" $group [dict get $counts $group] \
      [expr {$sum / [dict get $counts $group]}]]
  }
  detailed_placement
  keep_gates_at_roots $::env(GATE_ROOT_UM)
}

# A clock gate drives its tree's root buffer alone, and the balance above measures each gated group
# with the root where the tree builder put it, beside its gate. Later legalizations make room for
# repair buffers and can push a wide root buffer away: in the slice's base (flow of commit 075a48e)
# two gates of one eye ended 19 to 20 um from their roots, and an ICGx1 driving that wire put their
# groups about 40 ps behind the others at global routing (gate 54 to 56 ps against 28 to 35 ps, root
# 64 ps against 45 ps), which set the filter's worst setup paths. After each legalization, a gate
# further than limit_um from its root moves beside the root (its own input comes from a leaf buffer,
# which drives the longer wire more easily), and the moved gates are legalized.
proc keep_gates_at_roots {limit_um} {
  set block [ord::get_db_block]
  set units [[$block getTech] getDbUnitsPerMicron]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      continue
    }
    set root [lindex $loads 0]
    lassign [$gate getLocation] gx gy
    lassign [$root getLocation] rx ry
    if {abs($gx - $rx) + abs($gy - $ry) <= $limit_um * $units} {
      continue
    }
    $gate setLocation [expr {$rx - [[$gate getMaster] getWidth]}] $ry
    incr moved
  }
  if {$moved > 0} {
    detailed_placement
  }
  puts "clock gates moved beside their roots: $moved"
}
