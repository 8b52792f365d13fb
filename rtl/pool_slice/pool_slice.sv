module pool_slice
  import perentie_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,

  input  logic [EYES-1:0]          req_valid,
  input  logic [EYES*REQ_BITS-1:0] req_data,
  output logic [EYES-1:0]          ret_valid,
  output logic [EYES*RET_BITS-1:0] ret_data,

  input  logic                     wr_valid,
  input  logic                     wr_eye,
  input  logic                     wr_row,
  input  logic [6:0]               wr_addr,
  input  logic [127:0]             wr_data
);

endmodule
