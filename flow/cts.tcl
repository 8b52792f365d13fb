# Clock trees, then hold and setup repair on propagated clocks
source flow/setup.tcl
read_db $out/6_place.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# SRAM clock pins come off the tree builder's net and join the register tree afterwards. Left on, the
# builder gives macros a tree of their own and clocks them well ahead of the flops. At the top the
# partitions stay on, so that the builder balances the top's flops to their insertion delay.
set tap $::env(MACRO_CLOCK_TAP)
set macro_pins {}
foreach inst [$block getInsts] {
  if {$tap eq "tree" || ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    lappend macro_pins $iterm $net
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [expr {[llength $macro_pins] / 2}]"

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Each macro clock pin joins the tree where MACRO_CLOCK_TAP says: on the leaf net whose driver is
# nearest (arrival with the flops), or on the port's own net (about one insertion delay early).
proc clock_leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set drives_buffer 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        # leaves of the free tree only, never below a clock gate
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            set drives_buffer 1
          }
        }
      }
      if {!$drives_buffer} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

foreach {iterm root} $macro_pins {
  set target $root
  if {$tap eq "leaf"} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best -1
    foreach leaf [clock_leaf_nets $root] {
      set location [net_driver_location $leaf]
      if {$location eq {}} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set target $leaf
      }
    }
  }
  $iterm connect $target
  puts "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$target getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# setup at SS, then hold at both corners
estimate_parasitics -placement
# The top's first pass bounds its setup repair (REPAIR_ITERATIONS), which otherwise ran on for tens of
# minutes against a clock tree that misses by hundreds of picoseconds.
set bound [expr {[info exists ::env(REPAIR_ITERATIONS)] ? "-max_iterations $::env(REPAIR_ITERATIONS)" : ""}]
repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$bound
set buffers [expr {[info exists ::env(HOLD_BUFFER_PERCENT)] ? $::env(HOLD_BUFFER_PERCENT) : 20}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $buffers
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_db $out/7_cts.odb
set stage 7_cts
source flow/report.tcl
