// One pool bank: the 128 x 64 register file macro
module slice_bank
  import perentie_pkg::*;
(
  input  logic                      clk,

  input  logic                      read_enable,
  input  logic [BANK_ADDR_BITS-1:0] read_address,
  output logic [63:0]               read_data,

  input  logic                      write_enable,
  input  logic [BANK_ADDR_BITS-1:0] write_address,
  input  logic [63:0]               write_data
);

  // Every write is a whole word. The mask follows the write enable instead of a constant,
  // so the flow places no tie cell on each of the 64 mask pins.
  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{write_enable}})
  );

endmodule
