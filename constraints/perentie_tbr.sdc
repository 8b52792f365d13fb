# Perentie-TBR top, every mode: read after the mode's clocks

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partitions' views give their clock-to-output arcs later at FF than flat timing of the same
# netlists reads: from u_resolve's pix_data[39] into the egress, the view's arc came 8.4 ps (3.5%)
# after flat timing's path, and hold read +6.3 ps at sign-off on the views and -1.8 ps flat (the top's
# base routed with the flow of commit 390c2ba). Where a partition is a view, the data arcs of its
# instance take an early derate of 0.90, about twice that difference, so that the top's hold repair
# covers it. In flat timing the partitions are netlists, and the derate is not set.
if {[llength [get_lib_cells -quiet {*/pool_slice */resolve_engine}]] > 0} {
  set_timing_derate -early -data -cell_delay 0.90 [get_cells {u_slice_* u_resolve}]
}

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival $ring_node_clock]

# tile stream, north edge
set tile_inputs [get_ports {tile_tvalid tile_tdata* tile_tuser* tile_tlast}]
set_input_delay {*}$core -max 415 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max 415 [get_ports tile_tready]
set_output_delay {*}$core -min 0 [get_ports tile_tready]

# pixel stream, south edge
set pixel_outputs [get_ports {pix_tvalid pix_tdata* pix_tuser* pix_tlast}]
set_output_delay {*}$core -max 370 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs
set_input_delay {*}$core -max 370 [get_ports pix_tready]
set_input_delay {*}$core -min 0 [get_ports pix_tready]

# register ring, on the clock that the mode gives the ring node
set_input_delay {*}$ring -max 5000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# scan, with the ring chain's port 15 on the ring node's clock
set scan_inputs [get_ports {scan_en scan_mode}]
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
