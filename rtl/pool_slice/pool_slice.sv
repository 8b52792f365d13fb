// Pool slice partition: eight texel banks, the write swizzle and one filter unit per eye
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

  // chains are stitched by the flow
  assign scan_out = '0;

  // The reset is registered at the port like every other input, because it reaches every clock
  // gate's enable. The partition leaves reset one cycle after rst_n.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // write port register
  // It loads on every edge, because wr_valid comes from the port late in the cycle and can't reach a
  // clock gate or the selects of 138 load enables in time. Only a valid beat is ever written.
  logic                      write_valid;
  logic                      write_eye;
  logic                      write_row;
  logic [BANK_ADDR_BITS-1:0] write_address;
  logic [127:0]              write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_eye <= wr_eye;
    write_row <= wr_row;
    write_address <= wr_addr;
    write_data <= wr_data;
  end

  // Bank 4 eye + 2 (y & 1) + (x & 1). A beat holds texels x to x + 3 of one row, and a
  // word holds texels x and x + 2, so the even bank takes texels 0 and 2 of the beat.
  logic [EYES-1:0][3:0]                     read_enable;
  logic [EYES-1:0][3:0][BANK_ADDR_BITS-1:0] read_address;
  logic [EYES-1:0][3:0][63:0]               read_data;

  for (genvar bank = 0; bank < 4 * EYES; bank++) begin : g_bank
    localparam int EYE = bank / 4;
    localparam int ROW = (bank / 2) % 2;
    localparam int COLUMN = bank % 2;

    slice_bank u_bank (
      .clk          (clk),
      .read_enable  (read_enable[EYE][bank % 4]),
      .read_address (read_address[EYE][bank % 4]),
      .read_data    (read_data[EYE][bank % 4]),
      .write_enable (write_valid && (write_eye == EYE[0]) && (write_row == ROW[0])),
      .write_address(write_address),
      .write_data   ({write_data[64+32*COLUMN +: 32], write_data[32*COLUMN +: 32]})
    );
  end

  for (genvar eye = 0; eye < EYES; eye++) begin : g_eye
    quad_filter u_filter (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .req_valid        (req_valid[eye]),
      .req_data         (req_data[REQ_BITS*eye +: REQ_BITS]),
      .ret_valid        (ret_valid[eye]),
      .ret_data         (ret_data[RET_BITS*eye +: RET_BITS]),
      .bank_read_enable (read_enable[eye]),
      .bank_read_address(read_address[eye]),
      .bank_read_data   (read_data[eye])
    );
  end

endmodule
