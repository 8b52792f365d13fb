// Return protocol of one pool slice, at its ports inside the block (interface specification, pool
// slice ports): ret_valid of an eye rises SLICE_LATENCY cycles after that eye's req_valid, and the
// synchronous reset, taken one edge after rst_n, clears every request in flight. A request sampled at
// edge t returns at edge t + SLICE_LATENCY unless rst_n was sampled low at an edge from t - 1 to
// t + SLICE_LATENCY - 2; no sample returns otherwise. Checked from the second edge after the first
// reset, since a gate-level run starts from random state.
`timescale 1ns/1ps
module slice_return_checks
  import perentie_pkg::*;
  import perentie_tb_pkg::*;
#(
  parameter string NAME = "u_slice"
) (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] req_valid,
  input logic [1:0] ret_valid
);

  localparam int DEPTH = SLICE_LATENCY + 1;

  // index 0 is the newest edge
  logic [DEPTH-1:0][1:0] requests = '0;
  logic [DEPTH-1:0]      reset_low = '0;
  int since_reset = -1;

  always @(posedge clk) begin
    logic [1:0] expected;
    logic       cleared;
    // the request SLICE_LATENCY edges back is requests[SLICE_LATENCY - 1] before this edge's shift
    cleared = 1'b0;
    for (int back = 2; back <= SLICE_LATENCY + 1; back++) begin
      // rst_n at edge c - back, back from 2 to SLICE_LATENCY + 1; reset_low[k] holds edge c - 1 - k
      cleared |= reset_low[back - 1];
    end
    expected = cleared ? 2'b00 : requests[SLICE_LATENCY - 1];
    if (since_reset >= 2 && ret_valid !== expected) begin
      fail($sformatf("%s ret_valid %b, expected %b (requests %0d edges back, reset inside the flight %0b)",
                     NAME, ret_valid, expected, SLICE_LATENCY, cleared));
    end
    requests = {requests[DEPTH-2:0], req_valid};
    reset_low = {reset_low[DEPTH-2:0], !rst_n};
    if (!rst_n) begin
      since_reset = 0;
    end else if (since_reset >= 0 && since_reset < 2) begin
      since_reset++;
    end
  end

endmodule
