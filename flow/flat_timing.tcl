# Flat timing across the hierarchy at one corner: every level's routed netlist and parasitics
set build $::env(BUILD)
set revision $::env(REVISION)
set corner $::env(CORNER)
set process [string toupper $corner]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# kit and macro views of the corner
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version.lib.gz
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x28} {
  read_liberty $kit/$macro.lib
}

# netlists, partitions first
foreach level {pool_slice resolve_engine perentie_tbr} {
  read_verilog $build/$level-$revision/final.v
}
link_design perentie_tbr

# parasitics of the top, then of each partition at its instance path
read_spef $build/perentie_tbr-$revision/final.spef
foreach instance {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  read_spef -path $instance $build/pool_slice-$revision/final.spef
}
read_spef -path u_resolve $build/resolve_engine-$revision/final.spef
report_parasitic_annotation

# Drivers with nothing to drive (the tree builder's dummy loads, unread inputs) carry no parasitics and
# are left out of the count that must be zero.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
set floating 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object ne ""} {
    set net [get_nets -quiet -of_objects $object]
  } else {
    set object [get_ports -quiet $name]
    set net [expr {$object eq "" ? "" : [get_nets -quiet $name]}]
  }
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {$object ne "" && [llength $loads] == 0} {
    incr floating
  } else {
    incr loaded
  }
}
puts "Found $loaded unannotated drivers with loads, $floating without."

set ::clock_tree_built 1
read_sdc constraints/perentie_tbr_func.sdc
read_sdc constraints/perentie_tbr.sdc

# setup at SS, hold at both corners, through the partitions' own registers
set sides [expr {$corner eq "ss" ? {max min} : {min}}]
foreach side $sides {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts [format "flat %s %s wns %.1f ps tns %.1f ps" $check $corner $worst $total]
}

# the earliest data at each partition's inputs, against which the partitions' minimum input delay is set
if {$corner eq "ff"} {
  source flow/partition_input_min.tcl
}
