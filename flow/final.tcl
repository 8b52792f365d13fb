# Final database, netlist and DEF, with timing on extracted parasitics
source flow/setup.tcl
read_db $out/10_eco.odb
set ::clock_tree_built 1
read_constraints
set_parasitics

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
