# Pool slice, every mode: read after the mode's clocks

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their delays carry 10% each way.
foreach macro {fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port environment: the top drives the clock pin with a BUFx12 of its own placed two microns away (its
# clock-tree script), and the data pins through its own buffers. With a BUFx2 on the clock pin, the
# clock entered at 170 ps of slew at SS and the partition's insertion delay carried about 90 ps that
# the top does not have, with its share of on-chip variation on every port path. Every input is
# driven by a BUFx8 here, the strongest driver that sign-off's port check takes.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port but scan_en is registered inside the partition, which gets a quarter of the period on
# each crossing. The top takes half of it and the partition at the far end the last quarter.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.75 * [get_property [get_clocks clk] period]}]
set inputs [all_inputs -no_clocks]
set registered {}
foreach port $inputs {
  if {[sta::get_full_name $port] ne "scan_en"} {
    lappend registered $port
  }
}
set_input_delay {*}$outside -max $budget $registered
# scan_en is the one input without a register: it reaches every scan enable and clock-gate test enable
# through a buffer tree, 2.6 ns long on the resolve engine's final drop. It matters in shift mode, where
# the top takes the SoC's 2 ns budget and its own distribution within half the period.
set_input_delay {*}$outside -max [expr {0.5 * [get_property [get_clocks clk] period]}] [get_ports scan_en]
# The earliest input: in flat timing at FF of the routed top (base; top of commit 8b1da88 with the
# partitions of commits 07003f0 and 2eee08f, no repair stage), the first data at any partition input
# came 35.9 ps after that partition's mean register clock arrival (u_slice_2's scan_in[0]; 38.1 ps at
# u_slice_1's wr_valid, 36.2 ps at u_resolve's scan_in[0]), behind the top's launching register or
# scan port and its wire. 20 ps of it is taken here, which leaves 15.9 ps for the top's tree to move
# when it is balanced again on new partition views; flat timing at FF judges the rest.
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
