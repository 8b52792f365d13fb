# Placed timing, utilization and cell counts
set block [ord::get_db_block]

proc microns2 {area} {
  expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# slack per corner: setup at SS, hold at SS and FF
set summary {}
foreach {corner side} {ss max ss min ff min} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  lappend summary "[expr {$side eq "max" ? "setup" : "hold"}]_$corner wns [format %.1f $worst] tns [format %.1f $total]"
}

# Utilization counts standard cells (taps too) over the core less macros and their halos.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set cells 0
set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - double([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo)}]
    continue
  }
  # filler and decap count as neither cells nor area
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {![string match TAPCELL* [$master getName]]} {
    incr logic
  }
}
lappend summary "utilization [format %.1f [expr {100 * $cell_area / $free}]] %"
lappend summary "cells $cells logic $logic area [format %.0f [microns2 $cell_area]] slvt [format %.1f [expr {100.0 * $slvt / $cells}]] %"

set handle [open $out/$stage.summary w]
puts $handle [join $summary \n]
close $handle
puts "$stage summary"
puts [join $summary \n]

# worst paths, with increments, by where they start and end
group_path -name input -from [all_inputs -no_clocks]
group_path -name output -to [all_outputs]
group_path -name internal -from [all_registers] -to [all_registers]
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout input_pin} \
  -digits 1 > $out/${stage}_setup.txt
report_checks -path_delay min -scenes ss -group_path_count 3 -fields {slew capacitance input_pin} \
  -digits 1 > $out/${stage}_hold_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 3 -fields {slew capacitance input_pin} \
  -digits 1 > $out/${stage}_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.txt
