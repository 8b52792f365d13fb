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
  # Top: rails and M5/M6 straps in the strips and channels, M7 pairs, and an M8/M9 mesh over the die
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

  # partitions' common centre line
  set block [ord::get_db_block]
  set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set centres [lsort -unique -real $centres]
  if {[llength $centres] != 1} {
    error "partitions are not in one column: centres $centres"
  }
  set centre [lindex $centres 0]

  # The drop analysis draws a partition's whole current from its M6 supply pins at the partition's
  # centre line, so one M7 pair and one M9 pair straddle that line (VSS west, VDD east).
  proc pair_offset {centre core_x width spacing pitch} {
    set first [expr {$centre - ($width + $spacing) / 2.0 - $core_x}]
    return [format %.3f [expr {fmod($first, $pitch)}]]
  }

  # M7 pairs 10.8 um apart take 1.34 um of every 10.8 (12% of the tracks) and leave the rest to the crossbar.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 \
    -offset [pair_offset $centre $core_x 0.544 0.256 10.8]
  # M8 and M9 at their widest (2 um, 1 um apart or more). The M9 pitch divides the 50 um bump pitch, so
  # every bump lands on the same straps.
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 \
    -offset [pair_offset $centre $core_x 2.0 1.125 6.25]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Default via arrays between these layers break the deck's cut spacing.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions, joined at every crossing of their M6 supply pins with the M7 straps
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(BLOCKS) -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen
write_db $out/4_pdn.odb
