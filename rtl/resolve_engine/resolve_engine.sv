// Resolve engine partition.
// The walker runs both eyes in lockstep through the display tiles. Each eye
// interpolates its mesh, looks its tiles up in a descriptor window and issues up to
// BLEND_LANES sample requests a cycle. The samples come back a round trip later to the
// blend, beside their weights, and the formatted pixels leave through a credited queue.
module resolve_engine
  import perentie_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 scan_en,
  input  logic [3:0]                           scan_in,
  output logic [3:0]                           scan_out,

  output logic [EYES*BLEND_LANES-1:0]          req_valid,
  output logic [EYES*BLEND_LANES*2-1:0]        req_slice,
  output logic [EYES*BLEND_LANES*REQ_BITS-1:0] req_data,
  input  logic [EYES*BLEND_LANES-1:0]          ret_valid,
  input  logic [EYES*BLEND_LANES*RET_BITS-1:0] ret_data,

  input  logic                                 load_valid,
  input  logic [1:0]                           load_kind,
  input  logic                                 load_eye,
  input  logic [15:0]                          load_addr,
  input  logic [63:0]                          load_data,

  input  logic [11:0]                          cfg_src_width,
  input  logic [11:0]                          cfg_src_height,
  input  logic [7:0]                           cfg_dst_tiles_x,
  input  logic [7:0]                           cfg_dst_tiles_y,

  output logic                                 stat_done,
  output logic                                 stat_frame_start,
  output logic                                 stat_waiting,
  output logic                                 stat_busy,

  output logic                                 pix_valid,
  output logic [63:0]                          pix_data,
  output logic                                 pix_sof,
  output logic                                 pix_last,
  input  logic                                 pix_ready
);

  // loop from issue to credit return: tile stage and request register, round trip,
  // six blend stages, the encode stage of the final revision, push and pop
  localparam int FORMAT_STAGES = perentie_rev_pkg::LINEARIZE ? 1 : 0;
  localparam int QUEUE_DEPTH = 2 + ROUND_TRIP + 6 + FORMAT_STAGES + 2;
  localparam int SETUP_STEPS = 9;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // The reset is registered at the port like every other input, because it reaches
  // about a thousand flops and gates. The partition leaves reset one cycle after rst_n.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // load port register
  logic        load_valid_q;
  logic [1:0]  load_kind_q;
  logic        load_eye_q;
  logic [15:0] load_addr_q;
  logic [63:0] load_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_kind_q <= load_kind;
    load_eye_q <= load_eye;
    load_addr_q <= load_addr;
    load_data_q <= load_data;
  end

  logic            frame_load;
  logic [EYES-1:0] publish;
  logic [EYES-1:0] clear;
  logic [EYES-1:0] mesh_load;

  assign frame_load = load_valid_q && (load_kind_q == LOAD_FRAME);

  for (genvar eye = 0; eye < EYES; eye++) begin : g_load
    assign publish[eye] = load_valid_q && (load_kind_q == LOAD_PUBLISH) && (load_eye_q == eye);
    assign clear[eye] = load_valid_q && (load_kind_q == LOAD_CLEAR) && (load_eye_q == eye);
    assign mesh_load[eye] = load_valid_q && (load_kind_q == LOAD_MESH) && (load_eye_q == eye);
  end

  // walker
  logic            advance;
  logic [EYES-1:0] corners_done;
  logic [EYES-1:0] vertex_missing;
  logic [EYES-1:0] window_claimed;
  logic            frame_done;
  logic            walker_valid;
  logic            walker_sof;
  logic            walker_last;
  logic            walker_frame_last;
  logic            walker_parity;
  logic            tile_select;
  logic            tile_load;
  logic            pixel_step;
  logic            row_end;
  logic            fetch_start;
  logic [7:0]      fetch_column;
  logic [7:0]      fetch_row;
  logic [1:0]      frame_sequence;
  logic [1:0]      load_sequence;
  logic            setup_active;
  logic [5:0]      setup_step;
  logic            next_ready;
  logic            next_parity;
  logic [19:0]     source_x_max;
  logic [19:0]     source_y_max;
  logic [7:0]      tile_x_last;
  logic [7:0]      tile_y_last;
  logic            vertex_waiting;

  resolve_walker #(
    .SETUP_STEPS(SETUP_STEPS)
  ) u_walker (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .frame_load       (frame_load),
    .cfg_src_width    (cfg_src_width),
    .cfg_src_height   (cfg_src_height),
    .cfg_dst_tiles_x  (cfg_dst_tiles_x),
    .cfg_dst_tiles_y  (cfg_dst_tiles_y),
    .advance          (advance),
    .corners_done     (corners_done),
    .vertex_missing   (vertex_missing),
    .window_claimed   (window_claimed),
    .frame_done       (frame_done),
    .pixel_valid      (walker_valid),
    .pixel_sof        (walker_sof),
    .pixel_last       (walker_last),
    .pixel_frame_last (walker_frame_last),
    .pixel_parity     (walker_parity),
    .tile_select      (tile_select),
    .tile_load        (tile_load),
    .pixel_step       (pixel_step),
    .row_end          (row_end),
    .fetch_start      (fetch_start),
    .fetch_column     (fetch_column),
    .fetch_row        (fetch_row),
    .frame_sequence   (frame_sequence),
    .load_sequence    (load_sequence),
    .setup_active     (setup_active),
    .setup_step       (setup_step),
    .next_ready       (next_ready),
    .next_parity      (next_parity),
    .source_x_max     (source_x_max),
    .source_y_max     (source_y_max),
    .tile_x_last      (tile_x_last),
    .tile_y_last      (tile_y_last),
    .vertex_waiting   (vertex_waiting),
    .stat_frame_start (stat_frame_start),
    .stat_busy        (stat_busy)
  );

  // issue control
  logic            issue;
  logic            swap;
  logic            geometry_parity;
  logic            lookup_valid;
  logic [EYES-1:0] tiles_ready;
  logic [EYES-1:0] four_tiles;
  logic            credit_available;
  logic [EYES-1:0] current_parity;
  logic            request_valid;
  logic            request_half;
  logic            request_two_cycle;
  logic            request_sof;
  logic            request_last;
  logic            request_frame_last;
  logic            descriptor_waiting;
  logic            stages_occupied;

  resolve_issue_control u_issue (
    .clk               (clk),
    .rst_n             (reset_n),
    .walker_valid      (walker_valid),
    .walker_sof        (walker_sof),
    .walker_last       (walker_last),
    .walker_frame_last (walker_frame_last),
    .walker_parity     (walker_parity),
    .tiles_ready       (tiles_ready),
    .four_tiles        (four_tiles),
    .credit_available  (credit_available),
    .current_parity    (current_parity[0]),
    .advance           (advance),
    .issue             (issue),
    .swap              (swap),
    .geometry_parity   (geometry_parity),
    .lookup_valid      (lookup_valid),
    .request_valid     (request_valid),
    .request_half      (request_half),
    .request_two_cycle (request_two_cycle),
    .request_sof       (request_sof),
    .request_last      (request_last),
    .request_frame_last(request_frame_last),
    .descriptor_waiting(descriptor_waiting),
    .stages_occupied   (stages_occupied)
  );

  // per eye: mesh, interpolation, lookup and requests
  logic [EYES-1:0]                  tile_need_x;
  logic [EYES-1:0]                  tile_need_y;
  logic [EYES-1:0][7:0]             weight_x;
  logic [EYES-1:0][7:0]             weight_y;
  logic [EYES-1:0][BLEND_LANES-1:0] issued_lanes;

  for (genvar eye = 0; eye < EYES; eye++) begin : g_eye
    logic [31:0]      vertex;
    logic [1:0]       vertex_index;
    logic             vertex_strobe;
    logic [19:0]      source_x;
    logic [19:0]      source_y;
    logic [7:0]       centre_column;
    logic [7:0]       centre_row;
    logic             recentre;
    logic [7:0]       recentre_column;
    logic [7:0]       recentre_row;
    logic [1:0][7:0]  window_column;
    logic [1:0][7:0]  window_row;
    logic             current_select;
    logic [1:0][8:0]      ready;
    logic [1:0][8:0][1:0] density;
    logic [1:0][8:0][5:0] slot;
    logic             need_x;
    logic             need_y;
    logic [1:0]       home_density;
    logic [3:0][1:0]  tile_density;
    logic [3:0][5:0]  tile_slot;
    logic [11:0]      offset_x;
    logic [11:0]      offset_y;
    logic             toward_x;
    logic             toward_y;
    logic             home_x_odd;
    logic             home_y_odd;
    logic [11:0]      distance_x;
    logic [11:0]      distance_y;
    logic [BLEND_LANES-1:0]               lane_valid;
    logic [BLEND_LANES-1:0][1:0]          lane_slice;
    logic [BLEND_LANES-1:0][REQ_BITS-1:0] lane_data;

    resolve_mesh_store u_mesh (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .load_mesh     (mesh_load[eye]),
      .load_address  (load_addr_q),
      .load_data     (load_data_q),
      .load_sequence (load_sequence),
      .fetch_start   (fetch_start),
      .fetch_column  (fetch_column),
      .fetch_row     (fetch_row),
      .frame_sequence(frame_sequence),
      .vertex        (vertex),
      .vertex_index  (vertex_index),
      .vertex_strobe (vertex_strobe),
      .corners_done  (corners_done[eye]),
      .vertex_missing(vertex_missing[eye])
    );

    resolve_axis_interpolator u_interpolate_x (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .vertex       (vertex[15:0]),
      .vertex_index (vertex_index),
      .vertex_strobe(vertex_strobe),
      .setup_active (setup_active),
      .setup_step   (setup_step),
      .tile_select  (tile_select),
      .tile_load    (tile_load),
      .pixel_step   (pixel_step),
      .row_end      (row_end),
      .advance      (advance),
      .position_max (source_x_max),
      .tile_last    (tile_x_last),
      .position     (source_x),
      .centre_tile  (centre_column)
    );

    resolve_axis_interpolator u_interpolate_y (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .vertex       (vertex[31:16]),
      .vertex_index (vertex_index),
      .vertex_strobe(vertex_strobe),
      .setup_active (setup_active),
      .setup_step   (setup_step),
      .tile_select  (tile_select),
      .tile_load    (tile_load),
      .pixel_step   (pixel_step),
      .row_end      (row_end),
      .advance      (advance),
      .position_max (source_y_max),
      .tile_last    (tile_y_last),
      .position     (source_y),
      .centre_tile  (centre_row)
    );

    resolve_descriptor_window u_window (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .publish        (publish[eye]),
      .clear          (clear[eye]),
      .load_entry     (load_addr_q[5:0]),
      .load_descriptor(load_data_q[23:0]),
      .claim_request  (next_ready),
      .claim_parity   (next_parity),
      .claim_column   (centre_column),
      .claim_row      (centre_row),
      .claimed        (window_claimed[eye]),
      .swap           (swap),
      .recentre       (recentre),
      .recentre_column(recentre_column),
      .recentre_row   (recentre_row),
      .current_select (current_select),
      .current_parity (current_parity[eye]),
      .centre_column  (window_column),
      .centre_row     (window_row),
      .ready          (ready),
      .density        (density),
      .slot           (slot)
    );

    resolve_tile_lookup u_lookup (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .advance        (advance),
      .source_x       (source_x),
      .source_y       (source_y),
      .tile_x_last    (tile_x_last),
      .tile_y_last    (tile_y_last),
      .geometry_parity(geometry_parity),
      .lookup_valid   (lookup_valid),
      .current_select (current_select),
      .current_parity (current_parity[eye]),
      .centre_column  (window_column),
      .centre_row     (window_row),
      .ready          (ready),
      .density        (density),
      .slot           (slot),
      .recentre       (recentre),
      .recentre_column(recentre_column),
      .recentre_row   (recentre_row),
      .tiles_ready    (tiles_ready[eye]),
      .need_x         (need_x),
      .need_y         (need_y),
      .home_density   (home_density),
      .tile_density   (tile_density),
      .tile_slot      (tile_slot),
      .offset_x       (offset_x),
      .offset_y       (offset_y),
      .toward_x       (toward_x),
      .toward_y       (toward_y),
      .home_x_odd     (home_x_odd),
      .home_y_odd     (home_y_odd),
      .distance_x     (distance_x),
      .distance_y     (distance_y)
    );

    assign four_tiles[eye] = need_x && need_y;

    resolve_request_gen u_requests (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .issue        (issue),
      .need_x       (need_x),
      .need_y       (need_y),
      .home_density (home_density),
      .tile_density (tile_density),
      .tile_slot    (tile_slot),
      .offset_x     (offset_x),
      .offset_y     (offset_y),
      .toward_x     (toward_x),
      .toward_y     (toward_y),
      .home_x_odd   (home_x_odd),
      .home_y_odd   (home_y_odd),
      .distance_x   (distance_x),
      .distance_y   (distance_y),
      .request_valid(request_valid),
      .request_half (request_half),
      .tile_need_x  (tile_need_x[eye]),
      .tile_need_y  (tile_need_y[eye]),
      .weight_x     (weight_x[eye]),
      .weight_y     (weight_y[eye]),
      .lane_valid   (lane_valid),
      .lane_slice   (lane_slice),
      .lane_data    (lane_data)
    );

    assign issued_lanes[eye] = lane_valid;

    for (genvar lane = 0; lane < BLEND_LANES; lane++) begin : g_port
      assign req_valid[eye * BLEND_LANES + lane] = lane_valid[lane];
      assign req_slice[(eye * BLEND_LANES + lane) * 2 +: 2] = lane_slice[lane];
      assign req_data[(eye * BLEND_LANES + lane) * REQ_BITS +: REQ_BITS] = lane_data[lane];
    end
  end

  // weight delay line
  logic                             return_valid;
  logic                             return_half;
  logic                             return_two_cycle;
  logic                             return_sof;
  logic                             return_last;
  logic                             return_frame_last;
  logic [EYES-1:0]                  return_need_x;
  logic [EYES-1:0]                  return_need_y;
  logic [EYES-1:0][7:0]             return_weight_x;
  logic [EYES-1:0][7:0]             return_weight_y;
  logic [EYES-1:0][BLEND_LANES-1:0] return_lanes;

  resolve_weight_delay u_delay (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_half      (request_half),
    .request_two_cycle (request_two_cycle),
    .request_sof       (request_sof),
    .request_last      (request_last),
    .request_frame_last(request_frame_last),
    .need_x            (tile_need_x),
    .need_y            (tile_need_y),
    .weight_x          (weight_x),
    .weight_y          (weight_y),
    .issued_lanes      (issued_lanes),
    .return_valid      (return_valid),
    .return_half       (return_half),
    .return_two_cycle  (return_two_cycle),
    .return_sof        (return_sof),
    .return_last       (return_last),
    .return_frame_last (return_frame_last),
    .return_need_x     (return_need_x),
    .return_need_y     (return_need_y),
    .return_weight_x   (return_weight_x),
    .return_weight_y   (return_weight_y),
    .return_lanes      (return_lanes)
  );

  // blend bookkeeping
  logic assemble_valid;
  logic lerp_valid;
  logic lerp_sum_valid;
  logic lerp_first_half;
  logic lerp_two_cycle;
  logic blend_valid;
  logic blend_sum_valid;
  logic pixel_valid;
  logic pixel_sof;
  logic pixel_last;

  resolve_pixel_track u_track (
    .clk              (clk),
    .rst_n            (reset_n),
    .return_valid     (return_valid),
    .return_half      (return_half),
    .return_two_cycle (return_two_cycle),
    .return_sof       (return_sof),
    .return_last      (return_last),
    .return_frame_last(return_frame_last),
    .assemble_valid   (assemble_valid),
    .lerp_valid       (lerp_valid),
    .lerp_sum_valid   (lerp_sum_valid),
    .lerp_first_half  (lerp_first_half),
    .lerp_two_cycle   (lerp_two_cycle),
    .blend_valid      (blend_valid),
    .blend_sum_valid  (blend_sum_valid),
    .pixel_valid      (pixel_valid),
    .pixel_sof        (pixel_sof),
    .pixel_last       (pixel_last),
    .stat_done        (stat_done),
    .frame_done       (frame_done)
  );

  // blend
  logic [EYES-1:0][3:0][CHANNEL_BITS-1:0] channel;

  for (genvar eye = 0; eye < EYES; eye++) begin : g_blend
    resolve_blend u_blend (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .ret_valid      (ret_valid[eye * BLEND_LANES +: BLEND_LANES]),
      .ret_data       (ret_data[eye * BLEND_LANES * RET_BITS +: BLEND_LANES * RET_BITS]),
      .return_valid   (return_valid),
      .return_half    (return_half),
      .return_lanes   (return_lanes[eye]),
      .need_x         (return_need_x[eye]),
      .need_y         (return_need_y[eye]),
      .weight_x       (return_weight_x[eye]),
      .weight_y       (return_weight_y[eye]),
      .assemble_valid (assemble_valid),
      .lerp_valid     (lerp_valid),
      .lerp_sum_valid (lerp_sum_valid),
      .lerp_first_half(lerp_first_half),
      .lerp_two_cycle (lerp_two_cycle),
      .blend_valid    (blend_valid),
      .blend_sum_valid(blend_sum_valid),
      .channel        (channel[eye])
    );
  end

  // formatter and output queue
  logic        push;
  logic        push_sof;
  logic        push_last;
  logic [63:0] push_word;

  resolve_formatter u_formatter (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .pixel_valid(pixel_valid),
    .pixel_sof  (pixel_sof),
    .pixel_last (pixel_last),
    .channel    (channel),
    .push       (push),
    .push_sof   (push_sof),
    .push_last  (push_last),
    .push_word  (push_word)
  );

  resolve_output_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push            (push),
    .push_sof        (push_sof),
    .push_last       (push_last),
    .push_word       (push_word),
    .issue           (issue),
    .credit_available(credit_available),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_sof         (pix_sof),
    .pix_last        (pix_last),
    .pix_ready       (pix_ready)
  );

  // walker status: the walker waits on a descriptor at the issue stage, or on a vertex of the next
  // display tile once no pixel of the current one is left in the issue stages (those wait only for
  // output credits, that is for pix_tready)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_waiting <= 1'b0;
    end else begin
      stat_waiting <= (vertex_waiting && !stages_occupied) || descriptor_waiting;
    end
  end

endmodule
