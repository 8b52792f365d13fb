// Unit bench for pool_slice: replays the golden schedule and checks every return cycle by cycle
module pool_slice_tb;
  import perentie_pkg::*;

  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic rst_n;
  logic [1:0] scan_out;
  logic [EYES-1:0] req_valid;
  logic [EYES*REQ_BITS-1:0] req_data;
  logic [EYES-1:0] ret_valid;
  logic [EYES*RET_BITS-1:0] ret_data;
  logic wr_valid;
  logic wr_eye;
  logic wr_row;
  logic [6:0] wr_addr;
  logic [127:0] wr_data;

  pool_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .scan_in  (2'b00),
    .scan_out (scan_out),
    .req_valid(req_valid),
    .req_data (req_data),
    .ret_valid(ret_valid),
    .ret_data (ret_data),
    .wr_valid (wr_valid),
    .wr_eye   (wr_eye),
    .wr_row   (wr_row),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data)
  );

  always #0.5 clk = ~clk;

  logic [255:0] stimulus [MAX_CYCLES];
  logic [99:0] expected [MAX_CYCLES];

  int cycles;
  int errors;
  int returns;
  string stimulus_file;
  string expected_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("BENCH FAIL: +stimulus= and +expected= are required");
      $finish;
    end
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = '0;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][255]) begin
      cycles++;
    end
    if (cycles == 0) begin
      $display("BENCH FAIL: empty stimulus");
      $finish;
    end

    errors = 0;
    returns = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // outputs of this cycle, from the edges before it
      if (cycle > 0) begin
        if (ret_valid !== expected[cycle][1:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: ret_valid %b, expected %b", cycle, ret_valid, expected[cycle][1:0]);
          end
        end
        for (int eye = 0; eye < EYES; eye++) begin
          if (expected[cycle][eye] && ret_valid[eye]) begin
            returns++;
            if (ret_data[RET_BITS*eye +: RET_BITS] !== expected[cycle][2 + 48*eye +: 48]) begin
              errors++;
              if (errors <= 10) begin
                $display("cycle %0d eye %0d: ret_data %012h, expected %012h, request %09h", cycle, eye,
                         ret_data[RET_BITS*eye +: RET_BITS], expected[cycle][2 + 48*eye +: 48],
                         stimulus[cycle - SLICE_LATENCY][141 + 36*eye +: 36]);
              end
            end
          end
        end
      end

      // inputs of this cycle
      rst_n = stimulus[cycle][0];
      wr_valid = stimulus[cycle][1];
      wr_eye = stimulus[cycle][2];
      wr_row = stimulus[cycle][3];
      wr_addr = stimulus[cycle][10:4];
      wr_data = stimulus[cycle][138:11];
      req_valid = stimulus[cycle][140:139];
      req_data = stimulus[cycle][212:141];
    end

    $display("%0d cycles, %0d samples compared, %0d errors", cycles, returns, errors);
    if (errors == 0 && returns > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
