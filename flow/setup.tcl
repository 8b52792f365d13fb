# Kit views, corners and parasitics for every OpenROAD stage
set_thread_count 4

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Cell LEFs are read only where a stage starts from the netlist; later stages read them from the database.
proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(KIT_MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef $::env(BUILD)/$block-$::env(REVISION)/abstract/$block.lef
  }
}

# SS for setup, SS and FF for hold. The macros have one typical view, read at both corners.
set corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $kit/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $kit/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $::env(KIT_MACROS) {
    read_liberty -corner $corner $kit/$macro.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty -corner $corner $::env(BUILD)/$block-$::env(REVISION)/abstract/${block}_$corner.lib
  }
}

proc read_constraints {} {
  foreach file $::env(SDC_FUNC) {
    read_sdc $file
  }
  # The flow times scan_en free so the shift paths and scan_en's own distribution get hold repair too.
  # Sign-off holds it low in functional mode and times it in shift mode at 10 ns, where its setup is
  # judged, so here it gets no setup check at the functional period.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # clock nets are routed on M5 and above, not at the platform's average
  set_wire_rc -clock -layer M5
}
