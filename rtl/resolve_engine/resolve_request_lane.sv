// One request lane of one eye: picks its tile of the pixel and forms the request
module resolve_request_lane
  import perentie_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                pixel_valid,
  input  logic                half,
  input  logic                need_x,
  input  logic                need_y,
  input  logic [3:0][1:0]     density,
  input  logic [3:0][5:0]     slot,
  input  logic [11:0]         offset_x,
  input  logic [11:0]         offset_y,
  input  logic                toward_x,
  input  logic                toward_y,
  input  logic                home_x_odd,
  input  logic                home_y_odd,

  output logic                request_valid,
  output logic [1:0]          request_slice,
  output logic [REQ_BITS-1:0] request_data
);

  // position in the list of needed tiles: home, x, y, diagonal
  logic [2:0] position;
  logic       four;
  logic       two;
  logic       chosen;
  logic [1:0] tile;

  assign position = half ? 3'(BLEND_LANES + LANE) : 3'(LANE);
  assign four = need_x && need_y;
  assign two = need_x ^ need_y;

  always_comb begin
    chosen = 1'b0;
    tile = 2'd0;
    if (four) begin
      chosen = (position < 3'd4);
      tile = position[1:0];
    end else if (position == 3'd0) begin
      chosen = 1'b1;
      tile = 2'd0;
    end else if (two && (position == 3'd1)) begin
      chosen = 1'b1;
      tile = need_x ? 2'd1 : 2'd2;
    end
  end

  // bit 0 of the tile index means the neighbour column, bit 1 the neighbour row
  logic [1:0]  tile_kind;
  logic [13:0] local_x;
  logic [13:0] local_y;
  logic [13:0] texel_x;
  logic [13:0] texel_y;

  assign tile_kind = density[tile];
  assign local_x = tile[0] ? {toward_x ? 2'b11 : 2'b01, offset_x} : {2'b00, offset_x};
  assign local_y = tile[1] ? {toward_y ? 2'b11 : 2'b01, offset_y} : {2'b00, offset_y};
  assign texel_x = (signed'(local_x) >>> tile_kind) - 14'sd128;
  assign texel_y = (signed'(local_y) >>> tile_kind) - 14'sd128;

  logic lane_next;
  logic data_clk;

  assign lane_next = pixel_valid && chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lane_next;
    end
  end

  perentie_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (lane_next || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_slice <= {home_y_odd ^ tile[1], home_x_odd ^ tile[0]};
    request_data[REQ_SLOT_LSB +: 6] <= slot[tile];
    request_data[REQ_DENSITY_LSB +: 2] <= tile_kind;
    request_data[REQ_X0_LSB +: 6] <= texel_x[13:8];
    request_data[REQ_Y0_LSB +: 6] <= texel_y[13:8];
    request_data[REQ_FX_LSB +: 8] <= texel_x[7:0];
    request_data[REQ_FY_LSB +: 8] <= texel_y[7:0];
  end

endmodule
