# Earliest data arrival at each partition input, against the partition registers' mean (early) clock
# arrival, in flat timing at one corner (sourced by flow/flat_timing.tcl). The partitions' constraints
# take the earliest input as 20 ps after that mean; this report is where that figure comes from.
set_propagated_clock [all_clocks]
foreach {instance} {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_resolve} {
  set total 0.0; set n 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} continue
    set a [get_property $pin arrival_min_rise]
    if {$a eq "" || ![string is double $a]} continue
    set total [expr {$total + $a}]; incr n
  }
  if {$n == 0} { puts "$instance: no registers"; continue }
  set mean [expr {$total / $n}]
  set worst {}
  foreach hpin [get_pins $instance/*] {
    if {[get_property $hpin direction] ne "input"} continue
    set port [string range [get_full_name $hpin] [string length "$instance/"] end]
    if {[string match clk* $port] || [string match ring_clk* $port]} continue
    set net [get_nets -quiet "$instance/$port"]
    if {$net eq ""} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set earliest ""
    foreach load $loads {
      set lname [get_full_name $load]
      if {![string match $instance/* $lname]} continue
      foreach key {arrival_min_rise arrival_min_fall} {
        set a [get_property $load $key]
        if {$a ne "" && [string is double $a] && ($earliest eq "" || $a < $earliest)} { set earliest $a }
      }
    }
    if {$earliest eq ""} continue
    lappend worst [list [expr {$earliest - $mean}] $port]
  }
  set worst [lsort -real -index 0 $worst]
  if {![llength $worst]} { puts "$instance: no inputs read"; continue }
  puts [format "%s: %d registers, mean clock %.1f ps, %d inputs, earliest data %.1f ps after the mean (%s)" \
    $instance $n $mean [llength $worst] [lindex $worst 0 0] [lindex $worst 0 1]]
  foreach w [lrange $worst 0 4] { puts [format "   %.1f %s" {*}$w] }
}
