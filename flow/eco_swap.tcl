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
report_worst_slack -max
report_worst_slack -min
write_db $out/10_swap.odb
