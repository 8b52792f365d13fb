// Request generation of one eye: the tile stage P and one request register per lane
module resolve_request_gen
  import perentie_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 issue,
  input  logic                                 need_x,
  input  logic                                 need_y,
  input  logic [1:0]                           home_density,
  input  logic [3:0][1:0]                      tile_density,
  input  logic [3:0][5:0]                      tile_slot,
  input  logic [11:0]                          offset_x,
  input  logic [11:0]                          offset_y,
  input  logic                                 toward_x,
  input  logic                                 toward_y,
  input  logic                                 home_x_odd,
  input  logic                                 home_y_odd,
  input  logic [11:0]                          distance_x,
  input  logic [11:0]                          distance_y,

  input  logic                                 request_valid,
  input  logic                                 request_half,

  output logic                                 tile_need_x,
  output logic                                 tile_need_y,
  output logic [7:0]                           weight_x,
  output logic [7:0]                           weight_y,

  output logic [BLEND_LANES-1:0]               lane_valid,
  output logic [BLEND_LANES-1:0][1:0]          lane_slice,
  output logic [BLEND_LANES-1:0][REQ_BITS-1:0] lane_data
);

  // tile stage
  logic [1:0]      tile_home_density;
  logic [3:0][1:0] tile_stage_density;
  logic [3:0][5:0] tile_stage_slot;
  logic [11:0]     tile_offset_x;
  logic [11:0]     tile_offset_y;
  logic            tile_toward_x;
  logic            tile_toward_y;
  logic            tile_home_x_odd;
  logic            tile_home_y_odd;
  logic [11:0]     tile_distance_x;
  logic [11:0]     tile_distance_y;
  logic            tile_clk;

  perentie_clock_gate u_tile_gate (
    .clk        (clk),
    .enable     (issue || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_need_x <= need_x;
    tile_need_y <= need_y;
    tile_home_density <= home_density;
    tile_stage_density <= tile_density;
    tile_stage_slot <= tile_slot;
    tile_offset_x <= offset_x;
    tile_offset_y <= offset_y;
    tile_toward_x <= toward_x;
    tile_toward_y <= toward_y;
    tile_home_x_odd <= home_x_odd;
    tile_home_y_odd <= home_y_odd;
    tile_distance_x <= distance_x;
    tile_distance_y <= distance_y;
  end

  // edge-blend weights
  resolve_edge_weights u_weights (
    .need_x      (tile_need_x),
    .need_y      (tile_need_y),
    .home_density(tile_home_density),
    .distance_x  (tile_distance_x),
    .distance_y  (tile_distance_y),
    .weight_x    (weight_x),
    .weight_y    (weight_y)
  );

  // lanes
  for (genvar lane = 0; lane < BLEND_LANES; lane++) begin : g_lane
    resolve_request_lane #(
      .LANE(lane)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .pixel_valid  (request_valid),
      .half         (request_half),
      .need_x       (tile_need_x),
      .need_y       (tile_need_y),
      .density      (tile_stage_density),
      .slot         (tile_stage_slot),
      .offset_x     (tile_offset_x),
      .offset_y     (tile_offset_y),
      .toward_x     (tile_toward_x),
      .toward_y     (tile_toward_y),
      .home_x_odd   (tile_home_x_odd),
      .home_y_odd   (tile_home_y_odd),
      .request_valid(lane_valid[lane]),
      .request_slice(lane_slice[lane]),
      .request_data (lane_data[lane])
    );
  end

endmodule
