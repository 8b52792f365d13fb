// Stand-in for resolve_engine: logs loads, drives walker status, lanes and pixels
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

  logic ready_q;

  // registered ports, as in the real partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_done <= 1'b0;
      stat_frame_start <= 1'b0;
      stat_waiting <= 1'b0;
      stat_busy <= 1'b0;
      req_valid <= '0;
      ready_q <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      stat_done <= mock_pkg::stat_done_request;
      stat_frame_start <= mock_pkg::stat_frame_start_request;
      stat_waiting <= mock_pkg::stat_waiting_level;
      stat_busy <= mock_pkg::stat_busy_level;
      req_valid <= mock_pkg::lane_valid;
      ready_q <= pix_ready;
      pix_valid <= 1'b0;
      if (ready_q && (mock_pkg::pixels_left > 0)) begin
        pix_valid <= 1'b1;
        pix_data <= {32'(mock_pkg::pixels_sent), ~32'(mock_pkg::pixels_sent)};
        pix_sof <= mock_pkg::pixels_sent == 0;
        pix_last <= (mock_pkg::pixels_sent % 16) == 15;
        mock_pkg::pixels_sent <= mock_pkg::pixels_sent + 1;
        mock_pkg::pixels_left <= mock_pkg::pixels_left - 1;
      end
    end
    req_slice <= mock_pkg::lane_slice;
    req_data <= mock_pkg::lane_data;
    if (load_valid && rst_n) begin
      mock_pkg::loads.push_back('{mock_pkg::cycle, load_kind, load_eye, load_addr, load_data});
    end
  end

  assign scan_out = 4'd0;

endmodule
