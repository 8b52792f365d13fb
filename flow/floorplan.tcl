# Floorplan: outline, macros and pins by level, then rows, taps and ties
source flow/setup.tcl
read_kit_lefs
read_verilog $out/1_synth.v
link_design $level
read_constraints

source flow/${level}_floorplan.tcl

# rows and taps
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# tie cells
foreach {cell pin} [list {*}$::env(TIEHI_CELL) {*}$::env(TIELO_CELL)] {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$cell/$pin] 0]
}

report_design_area
write_db $out/2_floorplan.odb
