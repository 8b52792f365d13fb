# Resolve engine: the return registers stay beside their return port
#
# Each blend lane loads its 48-bit return register from ret_data when its ret_valid bit is high, and
# ret_valid arrives a quarter of the period before the edge (the port budget). The placer pulled the
# registers of eye 1's south lane 54 um into the block, towards the blend logic that reads them; on
# that placement's global route ret_valid[3] reached them through 73 ps of wire and two fanout buffers,
# and missed setup by 49.7 ps. Each lane's return registers are kept in a band along the edge of its
# return port, as wide as that lane's ret_data pins and RETURN_BAND_UM deep; their readers, which have
# the whole period, follow them. The registers are found from the ports, since synthesis merges
# some of them with equal registers of other names.

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [expr {int($::env(RETURN_BAND_UM) * $units)}]
set lanes [llength [get_ports ret_valid*]]
set bits [expr {[llength [get_ports ret_data*]] / $lanes}]
# two eyes, each with its blend lanes
set lanes_per_eye [expr {$lanes / 2}]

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
    error "return band: no port $name"
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

for {set port 0} {$port < $lanes} {incr port} {
  set eye [expr {$port / $lanes_per_eye}]
  set lane [expr {$port % $lanes_per_eye}]
  set xs {}
  for {set bit [expr {$port * $bits}]} {$bit < ($port + 1) * $bits} {incr bit} {
    set box [pin_box "ret_data\[$bit\]"]
    lappend xs [$box xMin] [$box xMax]
  }
  set xs [lsort -integer $xs]
  set valid [pin_box "ret_valid\[$port\]"]
  set x0 [expr {max([$die xMin], [lindex $xs 0] - $depth / 2)}]
  set x1 [expr {min([$die xMax], [lindex $xs end] + $depth / 2)}]
  if {[$valid yMin] <= [$die yMin]} {
    set y0 [$die yMin]
    set y1 [expr {[$die yMin] + $depth}]
  } elseif {[$valid yMax] >= [$die yMax]} {
    set y0 [expr {[$die yMax] - $depth}]
    set y1 [$die yMax]
  } else {
    error "return band: ret_valid\[$port\] is on neither the north nor the south edge"
  }
  set region [odb::dbRegion_create $block "return_band_$port"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set registers [dict create]
  for {set bit [expr {$port * $bits}]} {$bit < ($port + 1) * $bits} {incr bit} {
    foreach inst [port_registers "ret_data\[$bit\]"] {
      dict set registers [$inst getName] $inst
    }
  }
  set count [dict size $registers]
  if {$count != $bits} {
    error "return band: ret_data of lane $port reaches $count registers, expected $bits"
  }
  foreach inst [dict values $registers] {
    $region addInst $inst
  }
  puts [format "return band %d (eye %d, lane %d): %d registers in %.1f..%.1f x %.1f..%.1f um" $port $eye $lane \
    $count [expr {double($x0) / $units}] [expr {double($x1) / $units}] [expr {double($y0) / $units}] \
    [expr {double($y1) / $units}]]
}
