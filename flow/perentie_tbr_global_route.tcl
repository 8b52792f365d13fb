# The top's own scan outputs gated with scan_mode, before global routing.
#
# Each chain ends on a register that the reset sets, but such a register's next state may read
# registers without reset: chain 13 ends on retire_hit, which compares the retire fields with the
# resident tags, and the four-state run of the routed top read its scan_out unknown between the first
# allocation and the first retire (245 of 2,379 samples, both revisions). The RTL ties scan_out low,
# so an AND with scan_mode beside each port of the top's own chains keeps it low outside test mode, as
# the RTL has it, and passes the chain unchanged in shift mode, where scan_mode is high; a port buffer
# follows each gate, since sign-off wants a buffer between logic and every port. The gates go
# in after the scan reordering of the clock-tree stage, which follows a chain to its port through
# buffers only. The partitions' chains (scan_out[11:0]) come straight from their pins and are not gated
# here; their last registers stayed known in the four-state run.

set block [ord::get_db_block]
set mode_port [$block findBTerm scan_mode]
if {$mode_port eq "NULL" || [$mode_port getNet] eq "NULL"} {
  error "scan_mode port missing or unconnected"
}
# scan_mode past its input buffer, where it has one
set mode_net [$mode_port getNet]
foreach iterm [$mode_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set mode_net [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}

# the instance that drives a net, past buffers
proc scan_out_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set gated {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_out\[*\]} $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "$name is not connected"
  }
  set source [scan_out_source $net]
  if {$source eq ""} {
    error "$name has no driver"
  }
  if {[$source isBlock]} {
    continue
  }
  if {![string match SDFH* [[$source getMaster] getName]]} {
    error "$name is driven by [$source getName] ([[$source getMaster] getName]), not by a chain's last register"
  }
  set label [string map {[ _ ] {}} $name]
  set gate [odb::dbInst_create $block $and_master "${label}_gate"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block "${label}_gated"]
  # a buffer of its own between the gate and the port, as every port has (sign-off's port_buffers)
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$label"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${label}_port"]
  $bterm disconnect
  # the chain's net keeps no port's name, or the netlist would short it to the port
  if {[$net getName] eq $name} {
    $net rename "${label}_chain"
  }
  $bterm connect $port_net
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  lappend gated $name
}
if {[llength $gated] == 0} {
  error "no scan output of the top's own chains found to gate"
}
detailed_placement
puts "scan outputs gated with scan_mode: [llength $gated] ([join $gated {, }])"
