// Perentie-TBR top level: four pool slices, the resolve engine and the glue between them.
// The north strip takes the tile stream into the command register, which allocates pool
// blocks, drives the write bus and feeds the resolve engine's load port. The gather
// crossbar joins the resolve engine's lanes to the slices, the south strip queues pixels
// for the panel stream, and the ring node and register file sit on the west side.
module perentie_tbr
  import perentie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         tile_tvalid,
  output logic         tile_tready,
  input  logic [127:0] tile_tdata,
  input  logic [23:0]  tile_tuser,
  input  logic         tile_tlast,

  output logic         pix_tvalid,
  input  logic         pix_tready,
  output logic [63:0]  pix_tdata,
  output logic [0:0]   pix_tuser,
  output logic         pix_tlast,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic core_rst_n;
  logic ring_node_clk;
  logic ring_node_rst_n;

  perentie_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  perentie_clock_mux u_ring_clock_mux (
    .functional_clk(ring_clk),
    .test_clk      (clk),
    .select_test   (scan_mode),
    .clk_out       (ring_node_clk)
  );

  perentie_reset_sync u_ring_reset_sync (
    .clk        (ring_node_clk),
    .async_rst_n(ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_node_rst_n)
  );

  // tile ingress
  logic [11:0]  reg_src_width;
  logic [11:0]  reg_src_height;
  logic [7:0]   reg_dst_tiles_x;
  logic [7:0]   reg_dst_tiles_y;
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_kind;
  logic         head_first;
  logic         head_eye;
  logic [7:0]   head_x;
  logic [7:0]   head_y;
  logic [1:0]   head_density;
  logic         head_last;
  logic         ingress_pop;
  logic         ingress_stop;

  tbr_ingress_buffer u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tile_tvalid (tile_tvalid),
    .tile_tready (tile_tready),
    .tile_tdata  (tile_tdata),
    .tile_tuser  (tile_tuser),
    .tile_tlast  (tile_tlast),
    .reg_src_width  (reg_src_width),
    .reg_src_height (reg_src_height),
    .reg_dst_tiles_x(reg_dst_tiles_x),
    .reg_dst_tiles_y(reg_dst_tiles_y),
    .stop        (ingress_stop),
    .pop         (ingress_pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_kind   (head_kind),
    .head_first  (head_first),
    .head_eye    (head_eye),
    .head_x      (head_x),
    .head_y      (head_y),
    .head_density(head_density),
    .head_last   (head_last)
  );

  // command register
  logic [11:0]  cfg_src_width;
  logic [11:0]  cfg_src_height;
  logic [7:0]   cfg_dst_tiles_x;
  logic [7:0]   cfg_dst_tiles_y;
  logic [1:0]   walker_seq;
  logic [7:0]   walker_column;
  logic [7:0]   walker_row;
  logic [15:0]  frame_count;
  logic         held_eye;
  logic [7:0]   held_x;
  logic [7:0]   held_y;
  logic [1:0]   held_density;
  logic [127:0] held_data;
  logic         head_alloc_ok;
  logic [5:0]   head_alloc_slot;
  logic         held_alloc_ok;
  logic [5:0]   held_alloc_slot;
  logic         alloc_valid;
  logic [5:0]   alloc_slot;
  logic         free_valid;
  logic         alloc_pending;
  logic         tile_busy;
  logic         tile_eye;
  logic [5:0]   tile_entry;
  logic         retire_full;
  logic         retire_push;
  logic [1:0]   retire_tag;
  logic [3:0]   wr_valid;
  logic         wr_eye;
  logic         wr_row;
  logic [6:0]   wr_addr;
  logic [127:0] wr_data;
  logic         publish_free;
  logic         publish_request;
  logic [5:0]   publish_slot;
  logic [1:0]   publish_density;
  logic [7:0]   publish_x;
  logic [7:0]   publish_y;
  logic         command_available;
  logic         command_request;
  logic [1:0]   command_kind;
  logic [15:0]  command_addr;
  logic [63:0]  command_data;
  logic [2:0]   errors;
  logic         waiting_for_frame;
  logic         stat_done;
  logic         stat_frame_start;
  logic         stat_waiting;
  logic         stat_busy;

  logic         retire_idle;

  tbr_command_unit u_command (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_kind        (head_kind),
    .head_first       (head_first),
    .head_eye         (head_eye),
    .head_x           (head_x),
    .head_y           (head_y),
    .head_density     (head_density),
    .head_last        (head_last),
    .pop              (ingress_pop),
    .stop             (ingress_stop),
    .cfg_src_width    (cfg_src_width),
    .cfg_src_height   (cfg_src_height),
    .cfg_dst_tiles_x  (cfg_dst_tiles_x),
    .cfg_dst_tiles_y  (cfg_dst_tiles_y),
    .walker_seq       (walker_seq),
    .walker_column    (walker_column),
    .walker_row       (walker_row),
    .stat_waiting     (stat_waiting),
    .retire_idle      (retire_idle),
    .held_eye         (held_eye),
    .held_x           (held_x),
    .held_y           (held_y),
    .held_density     (held_density),
    .held_data        (held_data),
    .head_alloc_ok    (head_alloc_ok),
    .head_alloc_slot  (head_alloc_slot),
    .held_alloc_ok    (held_alloc_ok),
    .held_alloc_slot  (held_alloc_slot),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_pending    (alloc_pending),
    .tile_busy        (tile_busy),
    .tile_eye         (tile_eye),
    .tile_entry       (tile_entry),
    .retire_full      (retire_full),
    .retire_push      (retire_push),
    .retire_tag       (retire_tag),
    .wr_valid         (wr_valid),
    .wr_eye           (wr_eye),
    .wr_row           (wr_row),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .publish_free     (publish_free),
    .publish_request  (publish_request),
    .publish_slot     (publish_slot),
    .publish_density  (publish_density),
    .publish_x        (publish_x),
    .publish_y        (publish_y),
    .load_available   (command_available),
    .load_request     (command_request),
    .load_kind        (command_kind),
    .load_addr        (command_addr),
    .load_data        (command_data),
    .errors           (errors),
    .waiting_for_frame(waiting_for_frame)
  );

  // pool allocator and retire
  logic       retire_eye;
  logic [7:0] retire_x;
  logic [7:0] retire_y;
  logic       retire_hit;
  logic       publish_busy;
  logic       publish_busy_eye;
  logic [5:0] publish_busy_entry;
  logic       clear_valid;
  logic       clear_eye;
  logic [5:0] clear_entry;
  logic       clear_grant;
  logic        load_valid;
  logic [1:0]  load_kind;
  logic        load_eye;
  logic [15:0] load_addr;
  logic [63:0] load_data;

  tbr_pool_allocator u_allocator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_eye      (head_eye),
    .head_x        (head_x[2:0]),
    .head_y        (head_y[2:0]),
    .head_density  (head_density),
    .head_ok       (head_alloc_ok),
    .head_slot     (head_alloc_slot),
    .held_eye      (held_eye),
    .held_x        (held_x),
    .held_y        (held_y),
    .held_density  (held_density),
    .held_ok       (held_alloc_ok),
    .held_slot     (held_alloc_slot),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .retire_eye    (retire_eye),
    .retire_x      (retire_x),
    .retire_y      (retire_y),
    .retire_hit    (retire_hit),
    .free_valid    (free_valid)
  );

  tbr_retire_unit u_retire (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .push         (retire_push),
    .push_tag     (retire_tag),
    .push_x       (held_x),
    .push_y       (held_y),
    .push_tiles   (held_data),
    .full         (retire_full),
    .idle         (retire_idle),
    .walker_seq   (walker_seq),
    .walker_column(walker_column),
    .walker_row   (walker_row),
    .lookup_eye   (retire_eye),
    .lookup_x     (retire_x),
    .lookup_y     (retire_y),
    .lookup_hit   (retire_hit),
    .free_valid   (free_valid),
    .alloc_pending(alloc_pending),
    .tile_busy    (tile_busy),
    .tile_eye     (tile_eye),
    .tile_entry   (tile_entry),
    .publish_busy (publish_busy),
    .publish_eye  (publish_busy_eye),
    .publish_entry(publish_busy_entry),
    .clear_valid  (clear_valid),
    .clear_eye    (clear_eye),
    .clear_entry  (clear_entry),
    .clear_grant  (clear_grant)
  );

  tbr_load_arbiter u_load (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .publish_request   (publish_request),
    .publish_eye       (tile_eye),
    .publish_entry     (tile_entry),
    .publish_slot      (publish_slot),
    .publish_density   (publish_density),
    .publish_x         (publish_x),
    .publish_y         (publish_y),
    .publish_free      (publish_free),
    .publish_busy      (publish_busy),
    .publish_busy_eye  (publish_busy_eye),
    .publish_busy_entry(publish_busy_entry),
    .clear_valid       (clear_valid),
    .clear_eye         (clear_eye),
    .clear_entry       (clear_entry),
    .clear_grant       (clear_grant),
    .command_request   (command_request),
    .command_kind      (command_kind),
    .command_eye       (held_eye),
    .command_addr      (command_addr),
    .command_data      (command_data),
    .command_available (command_available),
    .load_valid        (load_valid),
    .load_kind         (load_kind),
    .load_eye          (load_eye),
    .load_addr         (load_addr),
    .load_data         (load_data)
  );

  // walker progress
  tbr_walker_tracker u_walker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stat_frame_start(stat_frame_start),
    .stat_done       (stat_done),
    .cfg_dst_tiles_x (cfg_dst_tiles_x),
    .cfg_dst_tiles_y (cfg_dst_tiles_y),
    .walker_seq      (walker_seq),
    .walker_column   (walker_column),
    .walker_row      (walker_row),
    .frame_count     (frame_count)
  );

  // gather crossbar
  localparam int LANE_COUNT = EYES * BLEND_LANES;

  logic [LANE_COUNT-1:0]            lane_req_valid;
  logic [LANE_COUNT*2-1:0]          lane_req_slice;
  logic [LANE_COUNT*REQ_BITS-1:0]   lane_req_data;
  logic [LANE_COUNT-1:0]            lane_ret_valid;
  logic [LANE_COUNT*RET_BITS-1:0]   lane_ret_data;
  logic [SLICES*EYES-1:0]           slice_req_valid;
  logic [SLICES*EYES*REQ_BITS-1:0]  slice_req_data;
  logic [SLICES*EYES-1:0]           slice_ret_valid;
  logic [SLICES*EYES*RET_BITS-1:0]  slice_ret_data;

  tbr_gather_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_req_valid (lane_req_valid),
    .lane_req_slice (lane_req_slice),
    .lane_req_data  (lane_req_data),
    .lane_ret_valid (lane_ret_valid),
    .lane_ret_data  (lane_ret_data),
    .slice_req_valid(slice_req_valid),
    .slice_req_data (slice_req_data),
    .slice_ret_valid(slice_ret_valid),
    .slice_ret_data (slice_ret_data)
  );

  // pool slices
  localparam int SLICE_REQ = EYES * REQ_BITS;
  localparam int SLICE_RET = EYES * RET_BITS;

  pool_slice u_slice_0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1:0]),
    .scan_out (scan_out[1:0]),
    .req_valid(slice_req_valid[0*EYES +: EYES]),
    .req_data (slice_req_data[0*SLICE_REQ +: SLICE_REQ]),
    .ret_valid(slice_ret_valid[0*EYES +: EYES]),
    .ret_data (slice_ret_data[0*SLICE_RET +: SLICE_RET]),
    .wr_valid (wr_valid[0]),
    .wr_eye   (wr_eye),
    .wr_row   (wr_row),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data)
  );

  pool_slice u_slice_1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:2]),
    .scan_out (scan_out[3:2]),
    .req_valid(slice_req_valid[1*EYES +: EYES]),
    .req_data (slice_req_data[1*SLICE_REQ +: SLICE_REQ]),
    .ret_valid(slice_ret_valid[1*EYES +: EYES]),
    .ret_data (slice_ret_data[1*SLICE_RET +: SLICE_RET]),
    .wr_valid (wr_valid[1]),
    .wr_eye   (wr_eye),
    .wr_row   (wr_row),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data)
  );

  pool_slice u_slice_2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5:4]),
    .scan_out (scan_out[5:4]),
    .req_valid(slice_req_valid[2*EYES +: EYES]),
    .req_data (slice_req_data[2*SLICE_REQ +: SLICE_REQ]),
    .ret_valid(slice_ret_valid[2*EYES +: EYES]),
    .ret_data (slice_ret_data[2*SLICE_RET +: SLICE_RET]),
    .wr_valid (wr_valid[2]),
    .wr_eye   (wr_eye),
    .wr_row   (wr_row),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data)
  );

  pool_slice u_slice_3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:6]),
    .scan_out (scan_out[7:6]),
    .req_valid(slice_req_valid[3*EYES +: EYES]),
    .req_data (slice_req_data[3*SLICE_REQ +: SLICE_REQ]),
    .ret_valid(slice_ret_valid[3*EYES +: EYES]),
    .ret_data (slice_ret_data[3*SLICE_RET +: SLICE_RET]),
    .wr_valid (wr_valid[3]),
    .wr_eye   (wr_eye),
    .wr_row   (wr_row),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data)
  );

  // resolve engine
  logic        resolve_pix_valid;
  logic [63:0] resolve_pix_data;
  logic        resolve_pix_sof;
  logic        resolve_pix_last;
  logic        resolve_pix_ready;

  resolve_engine u_resolve (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (lane_req_valid),
    .req_slice       (lane_req_slice),
    .req_data        (lane_req_data),
    .ret_valid       (lane_ret_valid),
    .ret_data        (lane_ret_data),
    .load_valid      (load_valid),
    .load_kind       (load_kind),
    .load_eye        (load_eye),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .cfg_src_width   (cfg_src_width),
    .cfg_src_height  (cfg_src_height),
    .cfg_dst_tiles_x (cfg_dst_tiles_x),
    .cfg_dst_tiles_y (cfg_dst_tiles_y),
    .stat_done       (stat_done),
    .stat_frame_start(stat_frame_start),
    .stat_waiting    (stat_waiting),
    .stat_busy       (stat_busy),
    .pix_valid       (resolve_pix_valid),
    .pix_data        (resolve_pix_data),
    .pix_sof         (resolve_pix_sof),
    .pix_last        (resolve_pix_last),
    .pix_ready       (resolve_pix_ready)
  );

  // pixel egress
  tbr_pixel_egress u_egress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (resolve_pix_valid),
    .in_data    (resolve_pix_data),
    .in_sof     (resolve_pix_sof),
    .in_last    (resolve_pix_last),
    .in_ready   (resolve_pix_ready),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tdata  (pix_tdata),
    .pix_tuser  (pix_tuser),
    .pix_tlast  (pix_tlast)
  );

  // registers and the ring node
  logic        ring_request;
  logic [7:0]  ring_address;
  logic        ring_write;
  logic [15:0] ring_write_data;
  logic        ring_saw_down;
  logic        core_acknowledge;
  logic [15:0] core_read_data;
  logic        core_up;

  tbr_register_file u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_request     (ring_request),
    .ring_address     (ring_address),
    .ring_write       (ring_write),
    .ring_write_data  (ring_write_data),
    .ring_saw_down    (ring_saw_down),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_up          (core_up),
    .errors           (errors),
    .walker_busy      (stat_busy),
    .waiting_for_frame(waiting_for_frame),
    .frame_count      (frame_count),
    .src_width        (reg_src_width),
    .src_height       (reg_src_height),
    .dst_tiles_x      (reg_dst_tiles_x),
    .dst_tiles_y      (reg_dst_tiles_y)
  );

  tbr_ring_node u_ring_node (
    .clk             (ring_node_clk),
    .rst_n           (ring_node_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .request         (ring_request),
    .address         (ring_address),
    .write           (ring_write),
    .write_data      (ring_write_data),
    .saw_down        (ring_saw_down),
    .core_acknowledge(core_acknowledge),
    .core_read_data  (core_read_data),
    .core_up         (core_up)
  );

  // The top's own chains (12 to 15) are stitched by the flow.
  assign scan_out[15:12] = 4'd0;

endmodule
