# Threshold swaps on the repaired layout's own extraction, after the repair stage's last round
#
# The repair stage's functional pass swaps thresholds only on a layout that needs no other repair;
# once it has repaired and routed, setup was last timed on the extraction before the repair. On the
# top's final drop (flow of 091377f) the repaired, routed layout missed setup by 10.4 ps at a clock
# gate's enable, a path on which RVT cells remain. Flavour swaps keep every wire, so this stage times
# the routed result on its extraction with the functional constraints and swaps (flow/vt_swap.tcl).
source flow/setup.tcl
read_db $out/10_eco7.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
# the extraction of the repair stage's last round, or of its input where that round kept it
set after $out/10_eco7_after.spef
if {[file exists $after] && [file mtime $after] >= [file mtime $out/10_eco7.odb]} {
  read_spef $after
} else {
  read_spef $out/10_eco7_before.spef
}
foreach file [lrange $::env(SDC_FUNC) 1 end] {
  read_sdc $file
}
puts "routed, extracted:"
report_worst_slack -max
report_worst_slack -min
source flow/vt_swap.tcl
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  puts "threshold swaps: [vt_swap::run 5] cells"
}

# The swaps leave registers at their flavour. Where a setup path still misses with no gate left to
# swap, its launching register goes one flavour faster if the paths from it keep the hold margin and
# 15 ps more, since a register's clock-to-output moves more than a gate's delay. The slice base's
# filter path (flow of 4163cb8) missed by 0.9 ps this way, every gate on it already SLVT, from an
# LVT register.
proc swap_launch_registers {} {
  set margin [expr {$::env(VT_SWAP_HOLD_MARGIN_PS) + 15}]
  set chosen [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start} inst] || $inst eq ""} {
      continue
    }
    set master [get_property [get_property $inst liberty_cell] name]
    if {![string match SDF* $master] && ![string match *DFF* $master]} {
      continue
    }
    set next [vt_swap::variant $master faster]
    set room [vt_swap::slack_through $inst min]
    if {$next ne "" && $room ne "" && $room >= $margin} {
      dict set chosen [get_full_name $inst] $next
    }
  }
  set before {}
  dict for {name next} $chosen {
    set inst [get_cells $name]
    lappend before $name [get_property [get_property $inst liberty_cell] name]
    puts "launching register $name to $next"
    replace_cell $inst $next
  }
  # taken back whole if hold then misses
  if {[sta::worst_slack -min] < 0} {
    foreach {name master} $before {
      replace_cell [get_cells $name] $master
    }
    puts "launching registers: hold missed after the swap, taken back"
    return 0
  }
  return [dict size $chosen]
}
for {set round 1} {$round <= 5 && [sta::worst_slack -max] < 0} {incr round} {
  set count [swap_launch_registers]
  puts [format "launching registers, round %d: %d swapped, worst max slack now %.1f ps" $round $count \
    [sta::worst_slack -max]]
  if {$count == 0} {
    break
  }
}
report_worst_slack -max
report_worst_slack -min
write_db $out/10_swap.odb
