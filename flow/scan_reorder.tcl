# Scan chains reordered by clock leaf once the tree is built
#
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# different leaf buffers, and each such shift path needs hold buffers for the skew between the two
# leaves. Each chain keeps its flops, its scan ports and its length; only the order changes, so that
# the flops of one leaf net follow each other and the chain walks from leaf to nearby leaf.
set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Loads of a net past any buffers that repair put on it, as {iterm ITERM} or {bterm BTERM}
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[loads_through_buffers $output]
      }
      continue
    }
    lappend found [list iterm $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend found [list bterm $bterm]
  }
  return $found
}

proc scan_successor {inst} {
  foreach found [loads_through_buffers [[$inst findITerm QN] getNet]] {
    lassign $found kind load
    if {$kind eq "iterm" && [[$load getMTerm] getName] eq "SI" && [is_scan_flop [$load getInst]]} {
      return [list flop [$load getInst]]
    }
    if {$kind eq "bterm" && [string match scan_out* [$load getName]]} {
      return [list port $load]
    }
  }
  return {}
}

# True where the flop's QN reaches the next flop's D through at most two gates. A synchronizer's stages
# (inside the *_sync wrappers) must stay next to each other in the chain.
proc feeds_data {from to {depth 2}} {
  set front [list [[$from findITerm QN] getNet]]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst eq $to && [[$iterm getMTerm] getName] eq "D"} {
          return 1
        }
        if {[[$inst getMaster] isSequential] || [$inst isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return 0
}

# Remove buffers left driving nothing once their scan load has moved.
proc remove_dead_buffers {net} {
  set block [ord::get_db_block]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return 0
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr {1 + [remove_dead_buffers $input]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set moved_links 0
set removed 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set head ""
  foreach found [loads_through_buffers [$bterm getNet]] {
    lassign $found kind load
    if {$kind eq "iterm" && [[$load getMTerm] getName] eq "SI" && [is_scan_flop [$load getInst]]} {
      set head $load
    }
  }
  if {$head eq ""} {
    continue
  }

  # the chain as stitched
  set head_net [$head getNet]
  set flops [list [$head getInst]]
  while {1} {
    set step [scan_successor [lindex $flops end]]
    if {[llength $step] == 0} {
      error "scan chain from [$bterm getName] ends at [[lindex $flops end] getName] without a scan output"
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set tail_port $object
      break
    }
    lappend flops $object
  }
  set old_last [lindex $flops end]

  # units: a synchronizer's stages stay together
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set unit [list $flop]
    while {$index + 1 < [llength $flops] && [feeds_data [lindex $unit end] [lindex $flops [expr {$index + 1}]]]
           && [string match *sync* [[lindex $unit end] getName]]} {
      incr index
      lappend unit [lindex $flops $index]
    }
    lappend units $unit
  }

  # The stitcher ended the chain on a flop that the reset sets, so that scan_out is defined outside
  # scan mode; that flop stays last.
  set last_unit [lindex $units end]
  set units [lrange $units 0 end-1]

  # units by the leaf net that clocks their first flop
  set groups [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups $leaf $unit
  }
  set centres [dict create]
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      lassign [location [lindex $unit 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # The stitcher put the chain's first flop beside the scan input, and it stays first: a first flop
  # far from the port missed hold from scan_in by 23 ps at the resolve engine, with no room to repair.
  # Then leaves in nearest-neighbour order from the first flop's leaf, flops likewise within each leaf.
  set first_unit [lindex $units 0]
  set leaf [[[lindex $first_unit 0] findITerm CLK] getNet]
  dict set groups $leaf [lrange [dict get $groups $leaf] 1 end]
  set order $first_unit
  set here [location [lindex $first_unit end]]
  set left [dict remove $groups $leaf]
  while {1} {
    set members [dict get $groups $leaf]
    while {[llength $members] > 0} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $members]} {incr i} {
        set d [distance $here [location [lindex [lindex $members $i] 0]]]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      set unit [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order {*}$unit
      set here [location [lindex $unit end]]
    }
    if {[dict size $left] == 0} {
      break
    }
    set best_distance -1
    dict for {candidate centre} $centres {
      if {![dict exists $left $candidate]} {
        continue
      }
      set d [distance $here $centre]
      if {$best_distance < 0 || $d < $best_distance} {
        set leaf $candidate
        set best_distance $d
      }
    }
    set left [dict remove $left $leaf]
  }
  lappend order {*}$last_unit
  if {[llength $order] != [llength $flops]} {
    error "scan chain from [$bterm getName]: reordered [llength $order] of [llength $flops] flops"
  }

  # The scan output's load: the port itself, or the first of the buffers before it that serve the port
  # alone. A buffer that repair shared between the port and functional loads stays on the old flop.
  set tail_term $tail_port
  while {1} {
    set net [$tail_term getNet]
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
        || [string match clk* [$driver getName]]} {
      break
    }
    set tail_term [$driver findITerm A]
  }
  set tail_net [$tail_term getNet]

  # stitch again
  set loose {}
  set previous ""
  foreach flop $order {
    set si [$flop findITerm SI]
    set want [expr {$previous eq "" ? $head_net : [[$previous findITerm QN] getNet]}]
    if {[$si getNet] ne $want} {
      lappend loose [$si getNet]
      $si disconnect
      $si connect $want
      incr moved_links
    }
    set previous $flop
  }
  set last_net [[$previous findITerm QN] getNet]
  if {$last_net ne $tail_net} {
    $tail_term disconnect
    $tail_term connect $last_net
  }
  foreach net [lsort -unique $loose] {
    incr removed [remove_dead_buffers $net]
  }
  incr chain_count
  puts "scan chain from [$bterm getName]: [llength $order] flops on [dict size $groups] leaf nets"
}
puts "scan chains reordered by clock leaf: $chain_count, links moved $moved_links, buffers removed $removed"
