# Partition views for the top: the abstract LEF, and the Liberty of one corner per session
source flow/setup.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $out/$stage.odb
set routed [expr {$stage eq "final"}]
set ::clock_tree_built $routed
# write_timing_model counts an input's driving cell into every arc of the view, the clock port's too
# (about 25 ps of clock-to-output), while at the top the real driver is timed anyway: the views are
# written from the constraints without their set_driving_cell.
rename set_driving_cell set_driving_cell_in_constraints
proc set_driving_cell {args} {}
foreach file $::env(SDC_FUNC) {
  read_sdc $file
}
rename set_driving_cell {}
rename set_driving_cell_in_constraints set_driving_cell
# The functional constraints hold scan_en low; the view carries its setup and hold arcs, which the top
# times in shift mode.
unset_case_analysis [get_ports scan_en]
set_parasitics
if {$routed} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNER)
set view $out/abstract/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $view

# Before the tree the clock gates drive their flops unbuffered, and the view would carry that (1 to 3 ns)
# as the block's clock latency. Clocks stay ideal at every level until the tree is built, so the clock
# tree paths are taken out of a placed view.
proc drop_clock_tree_paths {view} {
  set handle [open $view]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [string trim $line] eq "timing() \{"} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {_clock_tree_path;} [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set handle [open $view w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}

if {!$routed} {
  drop_clock_tree_paths $view
}

# The view's constraints are characterized at a sharp edge on each data input, and write_timing_model
# gives them as scalars, so the top's timing cannot see the input's slew: a top net that delivered
# 1.55 ns of slew to an input hold buffer passed at the top and failed flat timing by 214 ps. Each data
# input therefore carries a transition limit. At 160 ps the first buffer inside (BUFx2 at SS, 1.4 fF)
# takes at most 37 ps more than at 10 ps, within the quarter period that the partition keeps for its
# inputs (its input delay is three quarters of the period). The clock pin has its own slew limit.
set input_transition_ps 160
proc limit_input_transition {view limit} {
  set handle [open $view]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set in_pin 0
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    lappend kept $line
    set text [string trim $line]
    if {[regexp {^(pin|bus|cell|timing)\(} $text]} {
      set in_pin [string match pin(* $text]
    }
    if {$in_pin && $text eq "direction : input;" && [string trim [lindex $lines $i+1]] ne "clock : true;"} {
      lappend kept "      max_transition : $limit;"
    }
  }
  set handle [open $view w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}
limit_input_transition $view $input_transition_ps
# mean clock arrival at the registers, which the top's tree allows for at each partition pin
if {$routed} {
  set_propagated_clock [all_clocks]
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set handle [open $out/abstract/${level}_${corner}_latency.txt w]
  puts $handle [format "%.1f" [expr {$total / $count}]]
  close $handle
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
