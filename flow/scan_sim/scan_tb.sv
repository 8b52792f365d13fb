// Scan shift testbench: every chain must give back what went in, one chain length later
`timescale 1ns / 1ps

module scan_tb;
  import scan_setup_pkg::*;

  localparam int SEGMENT = MAX_LENGTH + 16;
  localparam int BITS = 3 * SEGMENT;
  localparam string SEGMENT_NAME [3] = '{"walking one", "alternating", "random"};

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  scan_dut u_dut (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Each chain gets its own stream, so that crossed or merged chains show up as mismatches.
  function automatic logic random_bit(int chain, int index);
    logic [31:0] mixed;
    mixed = (32'(chain) * 32'h9e3779b9) ^ (32'(index) * 32'h85ebca6b);
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7feb352d;
    mixed = mixed ^ (mixed >> 15);
    return mixed[7];
  endfunction

  function automatic logic pattern(int chain, int index);
    int position;
    position = index % SEGMENT;
    case (index / SEGMENT)
      0:       return position == chain + 1;
      1:       return 1'((position + chain) % 2);
      default: return random_bit(chain, index);
    endcase
  endfunction

  int errors [CHAINS][3];
  int first_error [CHAINS];
  int failed;

  initial begin
    foreach (first_error[chain]) begin
      first_error[chain] = -1;
    end

    // shift: apply with the clock low, compare just before the rising edge
    for (int cycle = 0; cycle < BITS + MAX_LENGTH; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < BITS ? pattern(chain, cycle) : 1'b0;
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - LENGTH[chain];
        if (index >= 0 && index < BITS && scan_out[chain] !== (pattern(chain, index) ^ INVERTED[chain])) begin
          errors[chain][index / SEGMENT]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = index;
          end
        end
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int total;
      string verdict;
      string sense;
      total = errors[chain][0] + errors[chain][1] + errors[chain][2];
      verdict = total != 0 ? "FAIL" : "pass";
      sense = INVERTED[chain] ? "inverting" : "not inverting";
      $display("%s chain %0d: length %0d, %s, %0d bits, mismatches %0d %0d %0d (%s, %s, %s)",
               verdict, chain, LENGTH[chain], sense, BITS, errors[chain][0], errors[chain][1], errors[chain][2],
               SEGMENT_NAME[0], SEGMENT_NAME[1], SEGMENT_NAME[2]);
      if (total != 0) begin
        failed++;
        $display("     first mismatch at bit %0d of the %s segment", first_error[chain] % SEGMENT,
                 SEGMENT_NAME[first_error[chain] / SEGMENT]);
      end
    end
    $display("scan-sim %s: %0d passed, %0d failed", LEVEL, CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan-sim %s: %0d chains do not shift", LEVEL, failed);
    end
    $finish;
  end

endmodule

// Tester mode at the DUT's own pins: scan_en (and scan_mode at the top) stays high and the resets stay
// released for the whole shift, and scan_out is compared only then. The functional-mode multicycle
// paths to scan_out rest on this, so every level checks it at each clock edge and at any change.
module scan_tester_mode (
  input logic clk,
  input logic scan_en,
  input logic scan_mode,
  input logic rst_n,
  input logic ring_rst_n
);

  // Time zero is skipped because a partition's pins at the top settle only after the first evaluation.
  always @(posedge clk or scan_en or scan_mode or rst_n or ring_rst_n) begin
    assert ($time == 0 || (scan_en === 1'b1 && scan_mode === 1'b1 && rst_n === 1'b1 && ring_rst_n === 1'b1))
      else $error("scan-sim: scan_out compared outside shift mode at %m (scan_en %b, scan_mode %b, resets %b %b)",
                  scan_en, scan_mode, rst_n, ring_rst_n);
  end

endmodule

bind perentie_tbr scan_tester_mode u_tester_mode (.clk(clk), .scan_en(scan_en), .scan_mode(scan_mode), .rst_n(rst_n),
  .ring_rst_n(ring_rst_n));
bind resolve_engine scan_tester_mode u_tester_mode (.clk(clk), .scan_en(scan_en), .scan_mode(1'b1), .rst_n(rst_n),
  .ring_rst_n(1'b1));
bind pool_slice scan_tester_mode u_tester_mode (.clk(clk), .scan_en(scan_en), .scan_mode(1'b1), .rst_n(rst_n),
  .ring_rst_n(1'b1));
