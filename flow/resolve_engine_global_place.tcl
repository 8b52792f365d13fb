# Resolve engine: the return registers are placed beside their return port
#
# Each blend lane loads its 48-bit return register from ret_data when its ret_valid bit is high, and
# ret_valid arrives a quarter of the period before the edge (the port budget). The placer pulled the
# registers of eye 1's south lane 54 um into the block, towards the blend logic that reads them; on
# that placement's global route ret_valid[3] reached them through 73 ps of wire and two fanout buffers,
# and missed setup by 49.7 ps. Their readers have the whole period, so each register is placed here,
# before global placement, in one of the RETURN_ROWS rows along its port's edge, as near as it fits to
# the x of its ret_data pin, and held there (FIRM). The placer's regions were tried first: with an
# inclusive region a lane it diverged (GPL-0307). The registers are found from the ports, since
# synthesis merges some of them with equal registers of other names.

set block [ord::get_db_block]
set lanes [llength [get_ports ret_valid*]]
set bits [expr {[llength [get_ports ret_data*]] / $lanes}]
# two eyes, each with its blend lanes
set lanes_per_eye [expr {$lanes / 2}]
set depth $::env(RETURN_ROWS)

# the registers whose D input a port reaches through at most three cells (port buffer, load-enable mux)
proc port_registers {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set found {}
  set front [list $net]
  for {set level 0} {$level < 3 && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $inst
          }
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
  return [dict values $found]
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "return registers: no port $name"
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

# rows by height, and what each of the edge rows already holds
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set rows [lmap item $rows {lindex $item 1}]
set edge_rows [dict create south [lrange $rows 0 [expr {$depth - 1}]] north [lrange $rows end-[expr {$depth - 1}] end]]
set taken [dict create]
# Cells already placed there (the tap cells) are kept clear of, and every cell keeps the placement
# padding of one site on each side, so each span is widened by two sites.
set pad [expr {2 * [[[lindex $rows 0] getSite] getWidth]}]
foreach row [concat {*}[dict values $edge_rows]] {
  set y [lindex [$row getOrigin] 1]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      dict lappend taken $row [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
  }
}

# the free x nearest to the wanted one in a row, on the site grid, or "" where the row has no room
proc free_x {row want width} {
  global taken
  lassign [$row getOrigin] x0 y0
  set site [[$row getSite] getWidth]
  set last [expr {$x0 + ([$row getSiteCount] - 1) * $site - $width}]
  set busy [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
  set first [expr {$x0 + round(double($want - $x0) / $site) * $site}]
  for {set step 0} {$step < [$row getSiteCount]} {incr step} {
    foreach x [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
      if {$x < $x0 || $x > $last} {
        continue
      }
      set clear 1
      foreach span $busy {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return ""
}

set units [[$block getTech] getDbUnitsPerMicron]
for {set port 0} {$port < $lanes} {incr port} {
  set eye [expr {$port / $lanes_per_eye}]
  set lane [expr {$port % $lanes_per_eye}]
  set die [$block getDieArea]
  set valid [pin_box "ret_valid\[$port\]"]
  if {[$valid yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$valid yMax] >= [$die yMax]} {
    set edge north
  } else {
    error "return registers: ret_valid\[$port\] is on neither the north nor the south edge"
  }
  set count 0
  set far 0
  for {set bit [expr {$port * $bits}]} {$bit < ($port + 1) * $bits} {incr bit} {
    set box [pin_box "ret_data\[$bit\]"]
    set registers [port_registers "ret_data\[$bit\]"]
    if {[llength $registers] != 1} {
      error "return registers: ret_data\[$bit\] reaches [llength $registers] registers, expected 1"
    }
    set inst [lindex $registers 0]
    set width [[$inst getMaster] getWidth]
    set want [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set best ""
    foreach row [dict get $edge_rows $edge] {
      set x [free_x $row $want $width]
      if {$x ne "" && ($best eq "" || abs($x - $want) < abs([lindex $best 0] - $want))} {
        set best [list $x $row]
      }
    }
    if {$best eq ""} {
      error "return registers: no room for ret_data\[$bit\]'s register in the $edge rows"
    }
    lassign $best x row
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    dict lappend taken $row [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
    set far [expr {max($far, abs($x - $want))}]
    incr count
  }
  puts [format "return registers of ret_valid\[%d\] (eye %d, lane %d): %d in the %s rows, at most %.2f um from their pins" \
    $port $eye $lane $count $edge [expr {double($far) / $units}]]
}
