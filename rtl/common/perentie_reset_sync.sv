// Reset synchronizer: asserts at once, releases after two clock edges
module perentie_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // in test mode the reset pin acts directly
  assign sync_rst_n = scan_mode ? async_rst_n : released;

endmodule
