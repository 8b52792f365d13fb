# Threshold swaps on the routed, extracted layout: the last few picoseconds without new routing
#
# ASAP7's RVT, LVT and SLVT flavours of a cell share one layout apart from the implant, so a cell can
# change flavour in a routed database with its wires as they are. A setup miss is mended by making
# cells on its path faster (RVT to LVT to SLVT) where the paths through the cell keep at least
# VT_SWAP_HOLD_MARGIN_PS of hold; a hold miss by making cells on its path slower (SLVT to LVT to RVT)
# where the paths through the cell keep at least VT_SWAP_SETUP_MARGIN_PS of setup. Clock-tree cells
# and registers keep their flavour. Each round swaps one cell on each failing path and times again.

namespace eval vt_swap {
  variable faster {R L L SL}
  variable slower {SL L L R}
}

# the same cell one flavour faster or slower, or "" at the end of the range
proc vt_swap::variant {master direction} {
  variable faster
  variable slower
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set steps [expr {$direction eq "faster" ? $faster : $slower}]
  if {![dict exists $steps $flavour]} {
    return ""
  }
  return "$stem[dict get $steps $flavour]"
}

# worst slack through an instance's output pins on the other side of the check
proc vt_swap::slack_through {inst side} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || ![string is double $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# one round over the failing paths of one side; returns the number of cells swapped
proc vt_swap::round {side paths_per_round} {
  set direction [expr {$side eq "max" ? "faster" : "slower"}]
  set other [expr {$side eq "max" ? "min" : "max"}]
  set margin [expr {$side eq "max" ? $::env(VT_SWAP_HOLD_MARGIN_PS) : $::env(VT_SWAP_SETUP_MARGIN_PS)}]
  set swapped 0
  # Each path's pins are read out as names first: any other timing query can invalidate the paths.
  set routes {}
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $paths_per_round \
      -endpoint_path_count 1] {
    lappend routes [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  }
  set done [dict create]
  foreach route $routes {
    set best ""
    foreach pin_name $route {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property [get_property $inst liberty_cell] name]
      if {[dict exists $done $name] || [string match clk* $name] || [string match *DFF* $master]
          || [string match SDF* $master] || [string match ICG* $master]} {
        continue
      }
      set next [variant $master $direction]
      if {$next eq ""} {
        continue
      }
      set room [slack_through $inst $other]
      if {$room eq "" || $room < $margin} {
        continue
      }
      if {$best eq "" || $room > [lindex $best 2]} {
        set best [list $inst $next $room]
      }
    }
    if {$best ne ""} {
      lassign $best inst next room
      dict set done [get_full_name $inst] $next
    }
  }
  # The paths are read to the end before any cell changes, since a swap invalidates them.
  dict for {name next} $done {
    replace_cell [get_cells $name] $next
    incr swapped
  }
  return $swapped
}

proc vt_swap::run {rounds} {
  set total 0
  foreach side {max min} {
    for {set round 1} {$round <= $rounds} {incr round} {
      if {[sta::worst_slack -$side] >= 0} {
        break
      }
      set count [round $side 200]
      incr total $count
      puts [format "threshold swaps, %s round %d: %d cells, worst %s slack now %.1f ps" \
        [expr {$side eq "max" ? "setup" : "hold"}] $round $count $side [sta::worst_slack -$side]]
      if {$count == 0} {
        break
      }
    }
  }
  return $total
}
