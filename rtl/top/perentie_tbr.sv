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

endmodule
