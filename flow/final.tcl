# Final database, netlist and DEF, with timing on extracted parasitics
source flow/setup.tcl
read_db $out/10_swap.odb
set ::clock_tree_built 1
read_constraints
set_parasitics

# A net that keeps a port's name after the port was moved to another net (the scan reordering moves a
# chain's scan output to its new last flop) would be written as the port itself: in the top's base,
# the old tail net of the ring chain was written as scan_out[15], shorted there to the ring_out_data[7]
# register, and sign-off's equivalence and gate-level runs failed on the ring. Such nets are renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    set free "[string map {[ _ ] {}} [$bterm getName]]_unported"
    puts "net [$bterm getName] does not reach its port: renamed $free"
    $named rename $free
  }
}

# Every cell's supply pins on their nets, the held clock-tree cells too (global_connect skips cells
# marked do-not-touch, and the top's tree buffers were left off VDD and VSS so).
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

write_db $out/final.odb
write_def $out/final.def
set fill {}
foreach cell $::env(FILL_CELLS) {
  foreach vt {R L SL} {
    lappend fill [regsub {_R$} $cell _$vt]
  }
}
write_verilog -remove_cells $fill $out/final.v

# one extraction, read back at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set stage final
source flow/report.tcl
