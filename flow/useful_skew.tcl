# Useful skew on the clock leaves, after the tree and before timing repair
#
# Registers under one clock gate can reach their clock tens of picoseconds after those of a free
# leaf: in the slice, a filter channel's row products (gated) launch about 50 ps after the next
# channel's column registers (free) capture, and the gap grows with on-chip variation. A leaf whose
# registers capture with negative slack, while the paths they launch have slack to spare, gets a
# buffer ahead of its leaf buffer, so that its registers are clocked one buffer delay later; up to
# USEFUL_SKEW_STEPS buffers a leaf, one a round. Port registers keep their clock, since the port
# budgets are set against the mean clock arrival. Hold repair follows.

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match SDF* $master] || [string match DFF* $master]}
}

# Registers that an input port reaches, or that reach an output port, through logic alone. The reset
# and the scan enable, which reach every register, are left out; the first register of each scan chain
# counts, as sign-off's port skew check counts it (one such register in the slice's final drop, clocked
# two buffers later, stood 70.8 ps after the mean).
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach direction {forward backward} {
    set front {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]
          || [regexp {^(rst|scan_en)} [$bterm getName]]} {
        continue
      }
      if {($direction eq "forward") == ([$bterm getIoType] eq "INPUT")} {
        lappend front $net
      }
    }
    set seen [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set outward [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$outward} {
            continue
          }
          if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] ne "SE"} {
              dict set found [$inst getName] 1
            }
            continue
          }
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          foreach other [$inst getITerms] {
            set pass [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$pass && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}

proc useful_skew {steps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set ports [port_registers]
  puts "useful skew: [dict size $ports] port registers keep their clock"
  set added [dict create]
  for {set round 1} {$round <= $steps} {incr round} {
    estimate_parasitics -placement
    set moves {}
    foreach buffer [$block getInsts] {
      if {![string match clkbuf_* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set capture 1e9
      set launch 1e9
      set leaf 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        # the tree builder's dummy loads carry no path
        if {[string match clkload* [$inst getName]]} {
          continue
        }
        if {![is_register $inst] || [dict exists $ports [$inst getName]]} {
          set leaf 0
          break
        }
        set name [$inst getName]
        foreach pin {D SI} {
          set slack [get_property [get_pins $name/$pin] slack_max]
          if {$slack ne "" && $slack < $capture} {
            set capture $slack
          }
        }
        set slack [get_property [get_pins $name/QN] slack_max]
        if {$slack ne "" && $slack < $launch} {
          set launch $slack
        }
      }
      # a step moves about 15 ps from the launched paths to the captured ones
      if {$leaf && $capture < 0 && $launch > $capture + 40} {
        lappend moves $buffer
      }
    }
    if {[llength $moves] == 0} {
      break
    }
    foreach buffer $moves {
      set name [$buffer getName]
      set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      if {$count >= $steps} {
        continue
      }
      dict set added $name [expr {$count + 1}]
      set input [[$buffer findITerm A] getNet]
      set delay [odb::dbInst_create $block $master "skew_${round}_[string map {\\ {} [ _ ] _ . _} $name]"]
      set delay_net [odb::dbNet_create $block "[$delay getName]_net"]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $delay_net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $delay_net
      set location [$buffer getLocation]
      $delay setLocation [lindex $location 0] [lindex $location 1]
      $delay setPlacementStatus PLACED
    }
    puts "useful skew, round $round: [llength $moves] leaves clocked one buffer later"
  }
  detailed_placement
}
