# Hand-off: one mode's constraints (MODE) written out whole for the routed level, so that the
# integrator needs neither the project's SDC sources nor their helpers: the mean-arrival reference
# pins are resolved here, on the routed database. One session a mode, since constraints add up.
source flow/setup.tcl
read_db $out/final.odb
set ::clock_tree_built 1
set_parasitics
read_spef $out/final.spef
set mode $::env(MODE)
foreach file [list constraints/${level}_$mode.sdc constraints/$level.sdc] {
  read_sdc $file
}
write_sdc -digits 4 $::env(HANDOFF_DIR)/${level}_$mode.sdc
