# Power grid
source flow/setup.tcl
read_db $out/3_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$::env(PDN_STYLE) eq "partition"} {
  # Partition: rails, M5 and M6 straps, and the supply pins on the M6 straps for the top to land on
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  # A leaf clock buffer draws up to 0.13 mA from one rail, and the via stack down to that rail binds
  # the drop. Wide M5 straps 2.16 um apart double the stack's cuts and keep the rail runs short.
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
  # M6 at 4.32 um puts two straps of each supply over the 6 um window SRAM.
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAMs: M5 straps of their own across the M4 supply bars, joined to the M6 straps above
  set halo $::env(MACRO_HALO)
  define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}

  # The drop analysis draws an SRAM's whole current from the middle of its bars, so a VSS and VDD
  # strap pair straddles the middle (offsets are to the first VSS strap's centre line).
  set memory_straps {
    fakeregfile_128x64 {2.16 1.876}
    fakeram_256x64 {2.16 1.736}
    fakeram7_64x28 {1.08 0.691}
  }
  foreach master $::env(KIT_MACROS) {
    if {![dict exists $memory_straps $master]} {
      continue
    }
    lassign [dict get $memory_straps $master] pitch offset
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo [list $halo $halo $halo $halo]
    add_pdn_stripe -grid $master -layer M5 -width 0.216 -spacing 0.072 -pitch $pitch -offset $offset
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
  }
} else {
  # Top: rails and M5/M6 straps in the strips and channels, M7 stubs, and an M8/M9 mesh over the die
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

  # M7 straps 10.8 um apart take one track in 20, and leave the rest to the crossbar.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 5.4
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Default via arrays between these layers break the deck's cut spacing.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions, joined at their M6 supply pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(BLOCKS) -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen
write_db $out/4_pdn.odb
