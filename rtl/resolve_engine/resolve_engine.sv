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

endmodule
