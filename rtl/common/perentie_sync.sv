// Two-stage synchronizer for a level signal from another clock domain
module perentie_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      stage <= async_in;
      sync_out <= stage;
    end
  end

endmodule
