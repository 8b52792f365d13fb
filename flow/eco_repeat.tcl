# Repeaters on detoured nets, for the repair stage's functional pass (flow/eco.tcl), on the routed
# layout's extraction.
#
# A net between two channels that a partition separates is routed around the partition when the
# layer over it (M7 at the top) is taken, down the west strip and along the channels on M2 to M6.
# The repair's buffering reads a Steiner tree of the pins and puts its buffers on the straight line,
# which then stand at the near end of the partition, and the net behind them takes the same detour:
# on the top's final drop (flow of 091377f) a BUFx2 in the channel above u_resolve drove 223 um of M2
# and M3 to two loads 89 um below it, 533 ps of slew at SS, and a second repair round put another
# BUFx2 beside the first. Here a net whose routed path to a load over the slew limit is more than
# ECO_DETOUR_RATIO times the straight distance and longer than ECO_DETOUR_UM, or longer than one and a
# half ECO_REPEATER_SPACING_UM, gets repeaters along that routed path, at most ECO_REPEATER_SPACING_UM of route apart where cells can stand, each driving the
# loads up to the next; the nets are routed again from there. (A single repeater at the placeable
# point nearest the middle left the driver with 140 um of a 217 um detour round u_slice_0 on the
# top's base, the middle itself lying beside the partition.)
namespace eval eco_repeat {
  variable ratio $::env(ECO_DETOUR_RATIO)
  variable shortest_um $::env(ECO_DETOUR_UM)
  variable cell $::env(ECO_REPEATER_CELL)
  variable spacing_um $::env(ECO_REPEATER_SPACING_UM)

  # pins over their slew limit, from the same report the stage prints
  proc slew_violators {} {
    sta::with_output_to_variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    return $pins
  }

  # the routed wire as a graph of points (in database units; a via joins two layers at one point, and
  # a path that starts inside another's segment splits it there)
  proc wire_graph {net} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    while 1 {
      set op [$decoder next]
      if {$op == 12} {
        break
      }
      if {$op <= 2} {
        set last ""
      }
      if {$op == 4 || $op == 5} {
        lassign [$decoder getPoint] x y
        if {$last ne "" && $last ne [list $x $y]} {
          lappend segments [concat $last $x $y]
        }
        set last [list $x $y]
      }
    }
    set points [dict create]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      dict set points "$x0,$y0" 1
      dict set points "$x1,$y1" 1
    }
    set edges [dict create]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      # the points that lie inside this segment, in order along it
      set inside [list [list 0 "$x0,$y0"]]
      foreach point [dict keys $points] {
        lassign [split $point ,] px py
        if {($x0 == $x1 && $px == $x0 && $py > min($y0, $y1) && $py < max($y0, $y1))
            || ($y0 == $y1 && $py == $y0 && $px > min($x0, $x1) && $px < max($x0, $x1))} {
          lappend inside [list [expr {abs($px - $x0) + abs($py - $y0)}] $point]
        }
      }
      lappend inside [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] "$x1,$y1"]
      set inside [lsort -integer -index 0 $inside]
      for {set i 1} {$i < [llength $inside]} {incr i} {
        lassign [lindex $inside [expr {$i - 1}]] d0 a
        lassign [lindex $inside $i] d1 b
        dict lappend edges $a [list $b [expr {$d1 - $d0}]]
        dict lappend edges $b [list $a [expr {$d1 - $d0}]]
      }
    }
    return $edges
  }

  # a point where a standard cell can stand: on a row, outside every partition
  proc placeable {x y} {
    variable rows
    variable row_origin
    variable row_height
    variable partitions
    set on_row 0
    set key [expr {int(floor(double($y - $row_origin) / $row_height))}]
    if {[dict exists $rows $key]} {
      foreach span [dict get $rows $key] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set on_row 1
          break
        }
      }
    }
    if {!$on_row} {
      return 0
    }
    foreach box $partitions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 0
      }
    }
    return 1
  }

  proc nearest {edges x y} {
    set best ""
    set distance 0
    foreach point [dict keys $edges] {
      lassign [split $point ,] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $point
        set distance $d
      }
    }
    return $best
  }

  # path lengths and predecessors from one point (Dijkstra; the graphs have tens of points)
  proc paths {edges source} {
    set distance [dict create $source 0]
    set previous [dict create]
    set open [list $source]
    while {[llength $open] > 0} {
      set best [lindex $open 0]
      foreach point $open {
        if {[dict get $distance $point] < [dict get $distance $best]} {
          set best $point
        }
      }
      set open [lsearch -all -inline -not -exact $open $best]
      foreach edge [dict get $edges $best] {
        lassign $edge next length
        set through [expr {[dict get $distance $best] + $length}]
        if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
          dict set distance $next $through
          dict set previous $next $best
          lappend open $next
        }
      }
    }
    return [list $distance $previous]
  }

  proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc run {} {
    variable ratio
    variable shortest_um
    variable cell
    variable spacing_um
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "repeater cell $cell not found"
    }
    set dbu [$block getDbUnitsPerMicron]
    variable rows [dict create]
    variable row_origin
    variable row_height
    variable partitions {}
    set row_origin ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$row_origin eq "" || [$box yMin] < $row_origin} {
        set row_origin [$box yMin]
        set row_height [expr {[$box yMax] - [$box yMin]}]
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      set key [expr {int(round(double([$box yMin] - $row_origin) / $row_height))}]
      dict lappend rows $key [list [$box xMin] [$box xMax]]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set nets [dict create]
    foreach pin [slew_violators] {
      set slash [string last / $pin]
      if {$slash < 0} {
        continue
      }
      # the timer prints names plain, the database keeps their brackets escaped
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "repeater: no cell $inst_name for the pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      dict lappend nets [$net getName] $iterm
    }
    set added 0
    set serial 0
    dict for {name loads} $nets {
      set net [$block findNet $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [llength [$net getBTerms]] > 0} {
        puts "repeater: $name skipped (no cell drives it, or it reaches a port)"
        continue
      }
      set edges [wire_graph $net]
      lassign [centre $driver] dx dy
      set source [nearest $edges $dx $dy]
      lassign [paths $edges $source] distance previous
      # the violating load farthest along the route
      set far ""
      set far_length 0
      foreach load $loads {
        lassign [centre $load] lx ly
        set point [nearest $edges $lx $ly]
        if {![dict exists $distance $point]} {
          continue
        }
        set length [dict get $distance $point]
        if {$far eq "" || $length > $far_length} {
          set far $point
          set far_length $length
          set straight [expr {abs($lx - $dx) + abs($ly - $dy)}]
        }
      }
      if {$far eq ""} {
        puts "repeater: $name skipped (load not on its wire)"
        continue
      }
      set routed_um [expr {double($far_length) / $dbu}]
      set straight_um [expr {double(max($straight, 1)) / $dbu}]
      # detoured, or longer than one and a half spacings: a straight net across a partition, which
      # the repair's buffering cannot split (on the top's base, a repeater in the channel above
      # u_slice_2 drove the egress entries below it through 140 um, 354 ps of slew, and the repair
      # found the misses and added nothing)
      if {$routed_um < $shortest_um
          || ($routed_um < $ratio * $straight_um && $routed_um <= 1.5 * $spacing_um)} {
        continue
      }
      # the points of the routed path from the driver to the far load, with their distances
      set path {}
      set point $far
      while 1 {
        set path [linsert $path 0 [list [dict get $distance $point] $point]]
        if {![dict exists $previous $point]} {
          break
        }
        set point [dict get $previous $point]
      }
      # Repeaters along that path, at most ECO_REPEATER_SPACING_UM of route apart where the rows allow:
      # walking from the driver, each goes at the last placeable point (on the path or within 2 um of
      # it) before the span from the previous driver grows past the spacing.
      set spacing [expr {$spacing_um * $dbu}]
      set stops {}
      set last 0
      set candidate ""
      for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] d0 a
        lassign [lindex $path $i] d1 b
        lassign [split $a ,] x0 y0
        lassign [split $b ,] x1 y1
        for {set d $d0} {$d <= $d1} {incr d $dbu} {
          if {$d - $last > $spacing && $candidate ne "" && [lindex $candidate 0] > $last + $dbu
              && $far_length - [lindex $candidate 0] > $spacing / 4} {
            lappend stops $candidate
            set last [lindex $candidate 0]
            set candidate ""
          }
          set share [expr {$d1 > $d0 ? double($d - $d0) / ($d1 - $d0) : 0}]
          set x [expr {round($x0 + ($x1 - $x0) * $share)}]
          set y [expr {round($y0 + ($y1 - $y0) * $share)}]
          foreach {ox oy} {0 0 -1 0 1 0 0 -1 0 1 -2 0 2 0 0 -2 0 2} {
            set px [expr {$x + $ox * $dbu}]
            set py [expr {$y + $oy * $dbu}]
            if {[placeable $px $py]} {
              set candidate [list $d $px $py]
              break
            }
          }
        }
      }
      if {[llength $stops] == 0} {
        puts "repeater: $name skipped (no place for a cell along its route)"
        continue
      }
      # each load goes to the last repeater before it along the route
      set owners [dict create]
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
          continue
        }
        lassign [centre $iterm] lx ly
        set p [nearest $edges $lx $ly]
        if {![dict exists $distance $p]} {
          continue
        }
        set owner -1
        for {set k 0} {$k < [llength $stops]} {incr k} {
          if {[dict get $distance $p] > [lindex $stops $k 0]} {
            set owner $k
          }
        }
        if {$owner >= 0} {
          dict lappend owners $owner $iterm
        }
      }
      set feed $net
      set placed {}
      for {set k 0} {$k < [llength $stops]} {incr k} {
        lassign [lindex $stops $k] d mx my
        # names not taken by an earlier round
        while {[$block findInst "detour_repeater_$serial"] ne "NULL" || [$block findNet "detour_net_$serial"] ne "NULL"} {
          incr serial
        }
        set repeater [odb::dbInst_create $block $master "detour_repeater_$serial"]
        set out [odb::dbNet_create $block "detour_net_$serial"]
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $out
        if {[dict exists $owners $k]} {
          foreach iterm [dict get $owners $k] {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $out
            $inst setDoNotTouch $held
          }
        }
        $repeater setLocation $mx $my
        $repeater setPlacementStatus PLACED
        lappend placed [format "%s at (%.1f, %.1f) after %.1f um" [$repeater getName] \
          [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}] [expr {double($d) / $dbu}]]
        set feed $out
        incr added
      }
      puts [format "repeater: %s routed %.1f um to its far load (straight %.1f um): %s" \
        $name $routed_um $straight_um [join $placed {; }]]
    }
    return $added
  }
}
