// Test clock mux: the core clock replaces the ring clock in test mode
module perentie_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? test_clk : functional_clk;

endmodule
