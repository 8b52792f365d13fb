# Landing checks on the globally placed partition
source flow/setup.tcl
read_db $out/5_global_place.odb
set failures {}

# constraints: every warning while reading them is an error
utl::redirectStringBegin
foreach file $::env(SDC_FUNC) {
  read_sdc $file
}
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops
check_setup -verbose > $out/ci_check_setup.txt
set handle [open $out/ci_check_setup.txt]
set setup [string trim [read $handle]]
close $handle
if {$setup ne ""} {
  lappend failures "check_setup: [lindex [split $setup \n] 0] (see $out/ci_check_setup.txt)"
}

# macros inside the core, on the manufacturing grid, fixed, and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % [[ord::get_db_tech] getManufacturingGrid] || $y % [[ord::get_db_tech] getManufacturingGrid]} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies are judged on a legalized copy, since cells off their rows miss the rails.
detailed_placement
global_connect
set terminals [expr {$::env(PDN_STYLE) eq "top" ? "-dont_require_terminals" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$terminals} message]} {
    lappend failures "grid: $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "ci-flow: [llength $failures] failures on $level"
}
puts "ci-flow $level: PASS"
