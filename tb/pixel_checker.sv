// Display write-back model: drives pix_tready and checks every pixel beat in order
`timescale 1ns/1ps
module pixel_checker
  import perentie_tb_pkg::*;
(
  input  logic        clk,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic [63:0] pix_tdata,
  input  logic [0:0]  pix_tuser,
  input  logic        pix_tlast
);

  logic [71:0] expected [PIXEL_DEPTH];
  int total = 0;
  int next = 0;
  int received = 0;
  int mismatches = 0;
  longint cycle = 0;
  longint first_cycle = 0;
  longint last_cycle = 0;
  realtime first_time = 0.0;
  realtime last_time = 0.0;

  int mode = READY_NEVER;
  int period = 20;
  int stall_left = 0;
  int run_left = 0;
  int hold_left = 0;
  int hold_at = -1;
  int hold_length = 0;
  logic [31:0] random_state = 32'h6C8E_9CF5;
  longint drive_cycle = 0;

  task automatic load(input string path, input int expected_count);
    next = 0;
    received = 0;
    hold_left = 0;
    hold_at = -1;
    stall_left = 0;
    run_left = 0;
    for (int i = 0; i < PIXEL_DEPTH; i++) begin
      expected[i] = '1;
    end
    $readmemh(path, expected);
    total = expected_count;
    if (expected_count < 0 || expected_count >= PIXEL_DEPTH) begin
      fail($sformatf("%s: %0d pixels do not fit the checker's %0d", path, expected_count, PIXEL_DEPTH));
    end else begin
      if (expected_count > 0 && expected[expected_count - 1] == '1) begin
        fail($sformatf("%s holds fewer pixels than meta's %0d", path, expected_count));
      end
      if (expected[expected_count] != '1) begin
        fail($sformatf("%s holds more pixels than meta's %0d", path, expected_count));
      end
    end
  endtask

  // An expectation built by the bench, one pixel at a time
  task automatic clear();
    next = 0;
    received = 0;
    hold_left = 0;
    hold_at = -1;
    stall_left = 0;
    run_left = 0;
    total = 0;
    for (int i = 0; i < PIXEL_DEPTH; i++) begin
      expected[i] = '1;
    end
  endtask

  task automatic append(input logic [71:0] pixel);
    expected[total] = pixel;
    total++;
  endtask

  task automatic set_pattern(input int new_mode, input int new_period, input logic [31:0] seed);
    mode = new_mode;
    period = new_period;
    random_state = next_random(seed ^ 32'hA511_E9B3);
  endtask

  // a single stall of the given length, on top of the pattern
  task automatic hold(input int cycles);
    hold_left = cycles;
  endtask

  // A stall that starts on the first edge after the given number of pixel beats
  // has been taken. It is armed at the transfer itself, so it never starts late.
  task automatic hold_after(input int position, input int cycles);
    hold_at = position;
    hold_length = cycles;
  endtask

  task automatic release_hold();
    hold_at = -1;
    hold_left = 0;
  endtask

  // After a core reset the output must carry on from the given pixel.
  task automatic restart(input int position);
    next = position;
  endtask

  function automatic string where(input int position);
    int pixel;
    pixel = position % 256;
    return $sformatf("pixel %0d (display tile %0d, x %0d y %0d)", position, position / 256,
                     pixel % 16, pixel / 16);
  endfunction

  // ready
  always @(negedge clk) begin
    drive_cycle++;
    random_state = next_random(random_state);
    if (hold_left > 0) begin
      hold_left--;
      pix_tready = 1'b0;
    end else begin
      case (mode)
        READY_PERIODIC: pix_tready = (drive_cycle % longint'(period)) != longint'(period) - 64'd1;
        READY_LIGHT: pix_tready = random_state[2:0] != 3'd0;
        READY_RANDOM: begin
          if (stall_left > 0) begin
            stall_left--;
            pix_tready = 1'b0;
          end else if (run_left > 0) begin
            run_left--;
            pix_tready = 1'b1;
          end else begin
            // short, medium and occasionally long stalls
            case (random_state[7:4])
              4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6: stall_left = 1 + int'(random_state[9:8]) % 3;
              4'd7, 4'd8, 4'd9, 4'd10, 4'd11: stall_left = 4 + int'(random_state[14:10]) % 21;
              4'd12: stall_left = 60 + int'(random_state[17:10]);
              default: stall_left = 0;
            endcase
            run_left = 1 + int'(random_state[23:18]) % 40;
            pix_tready = stall_left == 0;
            if (stall_left > 0) begin
              stall_left--;
            end
          end
        end
        READY_NEVER: pix_tready = 1'b0;
        default: pix_tready = 1'b1;
      endcase
    end
  end

  // transfers
  always @(posedge clk) begin
    cycle++;
    if (pix_tvalid && pix_tready) begin
      if (next >= total) begin
        fail($sformatf("pixel beat after the last expected one (%0d expected), data %h", total, pix_tdata));
      end else if ({pix_tuser, pix_tlast, pix_tdata} != expected[next][65:0]) begin
        mismatches++;
        fail($sformatf("%s: expected tuser %b tlast %b data %h, got tuser %b tlast %b data %h",
                       where(next), expected[next][65], expected[next][64], expected[next][63:0],
                       pix_tuser, pix_tlast, pix_tdata));
      end
      if (received == 0) begin
        first_cycle = cycle;
        first_time = $realtime;
      end
      last_cycle = cycle;
      last_time = $realtime;
      next++;
      received++;
      if (next == hold_at) begin
        hold_left = hold_length;
        hold_at = -1;
      end
    end
  end

  initial begin
    pix_tready = 1'b0;
  end

endmodule
