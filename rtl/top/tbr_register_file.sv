// Core-domain registers and the core end of the ring handshake.
// The ring node raises a request with address and data already stable, and the core
// answers with an acknowledge that it holds, with the read data, until the request falls.
// After a core reset the core first waits until the ring domain has seen it down, and then
// acts only on a request that it has seen low, so a request that was raised before or
// during the reset is never carried out.
module tbr_register_file
  import perentie_pkg::*;
  import perentie_rev_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ring node, in the ring domain
  input  logic        ring_request,
  input  logic [7:0]  ring_address,
  input  logic        ring_write,
  input  logic [15:0] ring_write_data,
  input  logic        ring_saw_down,
  output logic        core_acknowledge,
  output logic [15:0] core_read_data,
  output logic        core_up,

  // status
  input  logic [2:0]  errors,
  input  logic        walker_busy,
  input  logic        waiting_for_frame,
  input  logic [15:0] frame_count,

  // configuration
  output logic [11:0] src_width,
  output logic [11:0] src_height,
  output logic [7:0]  dst_tiles_x,
  output logic [7:0]  dst_tiles_y
);

  logic        request;
  logic        saw_down;
  logic        armed;
  logic        act;
  logic [15:0] scratch;
  logic [15:0] read_value;

  // crossings from the ring domain
  perentie_sync u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(ring_request),
    .sync_out(request)
  );

  perentie_sync u_saw_down_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(ring_saw_down),
    .sync_out(saw_down)
  );

  // handshake
  assign act = core_up && armed && request && !core_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      armed <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      if (saw_down) begin
        core_up <= 1'b1;
      end
      if (core_up && !request) begin
        armed <= 1'b1;
      end
      if (act) begin
        core_acknowledge <= 1'b1;
      end else if (!request) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    case (ring_address)
      REG_ID: read_value = {ID_PART, 4'(BLEND_LANES), REVISION};
      REG_STATUS: read_value = {10'd0, waiting_for_frame, walker_busy, 1'b0, errors};
      REG_SRC_WIDTH: read_value = {4'd0, src_width};
      REG_SRC_HEIGHT: read_value = {4'd0, src_height};
      REG_DST_TILES_X: read_value = {8'd0, dst_tiles_x};
      REG_DST_TILES_Y: read_value = {8'd0, dst_tiles_y};
      REG_FRAME_COUNT: read_value = frame_count;
      REG_SCRATCH: read_value = scratch;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (act) begin
      core_read_data <= read_value;
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_width <= SRC_SIZE_RESET;
      src_height <= SRC_SIZE_RESET;
      dst_tiles_x <= DST_TILES_RESET;
      dst_tiles_y <= DST_TILES_RESET;
      scratch <= 16'd0;
    end else if (act && ring_write) begin
      case (ring_address)
        REG_SRC_WIDTH: src_width <= ring_write_data[11:0];
        REG_SRC_HEIGHT: src_height <= ring_write_data[11:0];
        REG_DST_TILES_X: dst_tiles_x <= ring_write_data[7:0];
        REG_DST_TILES_Y: dst_tiles_y <= ring_write_data[7:0];
        REG_SCRATCH: scratch <= ring_write_data;
        default: ;
      endcase
    end
  end

endmodule
