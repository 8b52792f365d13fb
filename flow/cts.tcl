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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Leaf clusters of the default 50 um spread their wire over the slice's bank address registers, whose
# clock pins reached 75 ps of slew at TT. Clusters of at most 12 sinks within 20 um keep leaves short.
proc clock_tree_args {} {
  list -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 -balance_levels \
    -repair_clock_nets
}

# SRAM clock pins come off the tree builder's net, which would otherwise give the macros a tree of their
# own and clock them well ahead of the flops. Afterwards each SRAM gets a buffer of its own, fed from the
# net that feeds the nearest leaf buffer, so that it is clocked with the flops around it and no leaf
# carries the SRAMs' pin load.
proc build_block_clock {} {
  set block [ord::get_db_block]
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
        continue
      }
      dict lappend macros [$inst getName] $iterm
      dict set root [$inst getName] $net
      $iterm disconnect
    }
  }
  puts "macros taken off the tree: [dict size $macros]"

  clock_tree_synthesis {*}[clock_tree_args]

  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  dict for {name pins} $macros {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set feed [dict get $root $name]
    foreach leaf [clock_leaf_nets [dict get $root $name]] {
      set driver [net_driver $leaf]
      if {$driver eq "NULL"} {
        continue
      }
      set location [$driver getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set input [[$driver findITerm A] getNet]
        set feed [expr {$input eq "NULL" ? $leaf : $input}]
      }
    }
    set label [string map {\\ {} [ _ ] _ . _} $name]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$label"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clk_macro_$label"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    puts "macro clock $name on [$feed getName]"
  }
}


# The builder hangs a lone register on a branch net beside the branch's leaf buffers when no cluster
# takes it: on the resolve engine's base (flow of commit 7777439) one port register of the free tree,
# g_eye[1].u_requests.g_lane[1].u_lane.request_valid, sat on a level-3 net with seven leaf buffers and
# was clocked one leaf stage (63 ps at SS) before the mean, over the port skew limit. Every register
# on a net that also drives tree buffers moves to the nearest leaf net below that net. Clock gates stay:
# the group balance that follows moves each gate's registers as a whole.
proc move_branch_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] && ![string match clkbuf_macro_* [[$iterm getInst] getName]]} {
        incr buffers
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0 || [llength $registers] == 0} {
      continue
    }
    set leaves {}
    foreach leaf [clock_leaf_nets $net] {
      # an SRAM's own buffer (build_block_clock) is no leaf for registers
      set leaf_driver [net_driver $leaf]
      if {$leaf ne $net && $leaf_driver ne "NULL" && ![string match clkbuf_macro_* [$leaf_driver getName]]} {
        lappend leaves $leaf
      }
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best -1
      foreach leaf $leaves {
        lassign [[net_driver $leaf] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set target $leaf
        }
      }
      if {$best < 0} {
        continue
      }
      $iterm disconnect
      $iterm connect $target
      incr moved
      puts [format "branch sink %s moved from %s to %s (%.1f um from its driver)" [[$iterm getInst] getName] \
        [$net getName] [$target getName] [ord::dbu_to_microns $best]]
    }
  }
  puts "registers moved from branch nets to leaves: $moved"
}

# Below a clock gate the builder draws a small H-tree and ignores the sink clustering limits there: in
# the slice one leaf of g_eye[1].u_filter.clk_address drove 13 registers spread over 47 x 24 um, and
# its clock pins reached 96.5 ps of slew at TT. Each leaf whose sinks span more than LEAF_SPAN_UM
# (half perimeter) is split in two along its longer side, again until every part is within the span;
# each part gets a buffer of the leaf's own master, fed from the leaf buffer's input net, so that every
# register keeps the same depth.
# A net between tree levels is split the same way where its loads span more than TRUNK_SPAN_UM: in the
# slice's routed final drop one such net of the free tree carried eleven leaf buffers and the eight
# SRAM clock buffers over 138 x 57 um (54.8 fF); the slew at its far leaf clocked that leaf's
# registers 31 ps after the mean at FF, and two req_data ports missed hold there by 10.8 ps.
proc split_wide_leaves {limit_um {trunk_um 0}} {
  set block [ord::get_db_block]
  set units [[$block getTech] getDbUnitsPerMicron]
  set limit [expr {$limit_um * $units}]
  set trunk_limit [expr {$trunk_um * $units}]
  set trunks 0
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend queue $inst
    }
  }
  set count 0
  set moved_leaves 0
  while {[llength $queue] > 0} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      # A buffer that drives nothing is one of the builder's dummy loads, and counts as a sink: in the
      # slice's base one leaf of clk_texel kept its buffer 30 um from its registers beside such a load,
      # and a register's clock pin reached 120 ps of slew at FF.
      set output [[$iterm getInst] findITerm Y]
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set leaf 0
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] < 2 || (!$leaf && $trunk_limit <= 0)} {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {!$leaf && $dx + $dy <= $trunk_limit} {
      continue
    }
    if {$leaf && $dx + $dy <= $limit} {
      # A compact leaf whose buffer stands far from it: in the slice's base the builder left the leaf
      # buffer of ten clk_prepared registers 30 um west of them, and their clock pins reached 65.7 ps
      # of slew at TT. The buffer moves to its sinks' centre.
      set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set box [$buffer getBBox]
      set bx [expr {([$box xMin] + [$box xMax]) / 2}]
      set by [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($bx - $cx) + abs($by - $cy) > $limit / 2} {
        $buffer setLocation $cx $cy
        incr moved_leaves
      }
      continue
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set moved [lrange $sorted $half end]
    set input [[$buffer findITerm A] getNet]
    set name [$buffer getName]_split$count
    set new [odb::dbInst_create $block [$buffer getMaster] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$new findITerm A] connect $input
    [$new findITerm Y] connect $new_net
    set sx 0
    set sy 0
    foreach sink $moved {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $new_net
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    $new setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
    $new setPlacementStatus PLACED
    set kept [lrange $sorted 0 [expr {$half - 1}]]
    set sx 0
    set sy 0
    foreach sink $kept {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    $buffer setLocation [expr {$sx / [llength $kept]}] [expr {$sy / [llength $kept]}]
    puts [format "%s %s split: %d loads over %.1f x %.1f um" [expr {$leaf ? "leaf" : "trunk"}] \
      [$buffer getName] [llength $sinks] [expr {double($dx) / $units}] [expr {double($dy) / $units}]]
    lappend queue $buffer $new
    if {$leaf} {
      incr count
    } else {
      incr trunks
    }
  }
  puts "wide leaves split: $count, wide trunk nets split: $trunks, far leaf buffers moved to their sinks: $moved_leaves"
}

# A level with a clock script of its own (the top) builds its tree there.
set level_clock flow/${level}_clock.tcl
if {[file exists $level_clock]} {
  source $level_clock
} else {
  build_block_clock
  move_branch_sinks
  split_wide_leaves $::env(LEAF_SPAN_UM) $::env(TRUNK_SPAN_UM)
  source flow/balance_clock.tcl
  balance_clock_groups $::env(CLOCK_BALANCE_STEP_PS) 6

  # The port budgets were set against the mean clock arrival before the tree existed, and so against a
  # register chosen at random. Read the level's port constraints again (after the mode's clocks) so
  # that the repairs below time the ports against the tree, as sign-off does.
  foreach file [lrange $::env(SDC_FUNC) 1 end] {
    read_sdc $file
  }
}
source flow/scan_reorder.tcl

set_propagated_clock [all_clocks]
if {![file exists $level_clock]} {
  source flow/useful_skew.tcl
  useful_skew $::env(USEFUL_SKEW_STEPS)
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement
if {![file exists $level_clock]} {
  keep_gates_at_roots $::env(GATE_ROOT_UM)
}

# setup at SS, then hold at both corners
estimate_parasitics -placement
# The top's first pass bounds its setup repair (REPAIR_ITERATIONS), which otherwise ran on for tens of
# minutes against a clock tree that misses by hundreds of picoseconds.
set bound [expr {[info exists ::env(REPAIR_ITERATIONS)] ? "-max_iterations $::env(REPAIR_ITERATIONS)" : ""}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 {*}$bound
set buffers [expr {[info exists ::env(HOLD_BUFFER_PERCENT)] ? $::env(HOLD_BUFFER_PERCENT) : 20}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $buffers
detailed_placement
if {![file exists $level_clock]} {
  keep_gates_at_roots $::env(GATE_ROOT_UM)
}
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_db $out/7_cts.odb
set stage 7_cts
source flow/report.tcl
