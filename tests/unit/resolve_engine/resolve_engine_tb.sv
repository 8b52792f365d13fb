// Unit bench of the resolve engine: loads from a schedule, a slice model that answers
// every request a round trip later, an egress queue with random stalls, and a
// beat-by-beat check against the golden pixels of the case directory (+case=DIR).
module resolve_engine_tb;
  import perentie_pkg::*;

  localparam int LANES = EYES * BLEND_LANES;
  localparam int GATE_NONE = 0;
  localparam int GATE_DONE = 1;
  localparam int GATE_STARTED = 2;
  localparam int GATE_DELAY = 3;
  localparam int GATE_END = 255;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic [EYES*BLEND_LANES-1:0]          req_valid;
  logic [EYES*BLEND_LANES*2-1:0]        req_slice;
  logic [EYES*BLEND_LANES*REQ_BITS-1:0] req_data;
  logic [EYES*BLEND_LANES-1:0]          ret_valid = '0;
  logic [EYES*BLEND_LANES*RET_BITS-1:0] ret_data = '0;
  logic                                 load_valid = 1'b0;
  logic [1:0]                           load_kind = '0;
  logic                                 load_eye = 1'b0;
  logic [15:0]                          load_addr = '0;
  logic [63:0]                          load_data = '0;
  logic                                 stat_done;
  logic                                 stat_frame_start;
  logic                                 stat_waiting;
  logic                                 stat_busy;
  logic                                 pix_valid;
  logic [63:0]                          pix_data;
  logic                                 pix_sof;
  logic                                 pix_last;
  logic                                 pix_ready = 1'b0;
  logic [3:0]                           scan_out;

  resolve_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .req_valid       (req_valid),
    .req_slice       (req_slice),
    .req_data        (req_data),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .load_valid      (load_valid),
    .load_kind       (load_kind),
    .load_eye        (load_eye),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .cfg_src_width   (12'd72),
    .cfg_src_height  (12'd56),
    .cfg_dst_tiles_x (8'd3),
    .cfg_dst_tiles_y (8'd2),
    .stat_done       (stat_done),
    .stat_frame_start(stat_frame_start),
    .stat_waiting    (stat_waiting),
    .stat_busy       (stat_busy),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_sof         (pix_sof),
    .pix_last        (pix_last),
    .pix_ready       (pix_ready)
  );

  // case files
  string        case_directory;
  int           stall_percent;
  logic [127:0] schedule [4096];
  logic [71:0]  expected [65536];
  logic [31:0]  texel [131072];
  logic [18:0]  tile_info [512];
  logic         published [512];

  initial begin
    if (!$value$plusargs("case=%s", case_directory)) begin
      $display("BENCH FAIL: no +case=DIR");
      $finish;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 25;
    end
    foreach (tile_info[index]) begin
      tile_info[index] = '0;
      published[index] = 1'b0;
    end
    $readmemh({case_directory, "/loads.hex"}, schedule);
    $readmemh({case_directory, "/expected.hex"}, expected);
    $readmemh({case_directory, "/texels.hex"}, texel);
    $readmemh({case_directory, "/tiles.hex"}, tile_info);
  end

  int errors = 0;
  int cycle = 0;
  int frame_starts = 0;
  int dones = 0;
  int waiting_cycles = 0;
  int issue_cycles = 0;
  int beats = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      frame_starts <= frame_starts + int'(stat_frame_start);
      dones <= dones + int'(stat_done);
      waiting_cycles <= waiting_cycles + int'(stat_waiting);
      issue_cycles <= issue_cycles + int'(|req_valid);
    end
  end

  // load schedule
  int load_index = 0;
  int delay = 0;
  bit loads_finished = 1'b0;

  always @(posedge clk) begin
    logic [127:0] entry;
    int           gate_kind;
    int           gate_value;
    bit           open;
    load_valid <= 1'b0;
    if (rst_n && !loads_finished) begin
      entry = schedule[load_index];
      gate_kind = int'(entry[127:120]);
      gate_value = int'(entry[119:96]);
      case (gate_kind)
        GATE_NONE: open = 1'b1;
        GATE_DONE: open = dones >= gate_value;
        GATE_STARTED: open = frame_starts >= gate_value;
        GATE_DELAY: open = delay >= gate_value;
        default: open = 1'b0;
      endcase
      if (gate_kind == GATE_END) begin
        loads_finished = 1'b1;
      end else if (open) begin
        load_valid <= 1'b1;
        load_kind <= entry[95:94];
        load_eye <= entry[93];
        load_addr <= entry[79:64];
        load_data <= entry[63:0];
        if (entry[95:94] == LOAD_PUBLISH) begin
          for (int slice_index = 0; slice_index < 4; slice_index++) begin
            int address;
            address = (int'(entry[93]) * 4 + slice_index) * 64 + int'(entry[5:0]);
            if (tile_info[address][18] && (tile_info[address][15:0] == entry[23:8])) begin
              published[address] = 1'b1;
            end
          end
        end
        load_index = load_index + 1;
        delay = 0;
      end else begin
        delay = delay + 1;
      end
    end
  end

  // slice model
  function automatic logic [11:0] widen(input logic [7:0] code, input bit colour);
    int segment;
    int low;
    int high;
    int value;
    if (perentie_rev_pkg::LINEARIZE && colour) begin
      segment = int'(code >> 5);
      low = int'(perentie_rev_pkg::DECODE_KNOT[segment]);
      high = int'(perentie_rev_pkg::DECODE_KNOT[segment + 1]);
      value = low + (((high - low) * int'(code & 8'd31)) >> 5);
      return (value > 4095) ? 12'd4095 : 12'(value);
    end
    return {code, code[7:4]};
  endfunction

  function automatic logic [RET_BITS-1:0] filter(input int eye, input logic [1:0] slice_index,
                                                 input logic [REQ_BITS-1:0] request);
    int          base;
    int          size;
    int          tap_x [2];
    int          tap_y [2];
    int          weight_x [2];
    int          weight_y [2];
    int          x0;
    int          y0;
    int          fx;
    int          fy;
    logic [RET_BITS-1:0] result;
    base = ((eye * 4 + int'(slice_index)) * 64 + int'(request[5:0])) * 256;
    size = 16 >> request[7:6];
    x0 = int'(signed'(request[13:8]));
    y0 = int'(signed'(request[19:14]));
    fx = int'(request[27:20]);
    fy = int'(request[35:28]);
    if (x0 < 0) begin
      x0 = 0;
      fx = 0;
    end else if (x0 >= size - 1) begin
      x0 = size - 2;
      fx = 256;
    end
    if (y0 < 0) begin
      y0 = 0;
      fy = 0;
    end else if (y0 >= size - 1) begin
      y0 = size - 2;
      fy = 256;
    end
    tap_x = '{x0, x0 + 1};
    tap_y = '{y0, y0 + 1};
    weight_x = '{256 - fx, fx};
    weight_y = '{256 - fy, fy};
    for (int channel = 0; channel < 4; channel++) begin
      longint total;
      total = 32768;
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 2; column++) begin
          logic [31:0] value;
          value = texel[base + tap_y[row] * size + tap_x[column]];
          total += longint'(widen(value[8 * channel +: 8], channel < 3)) * weight_x[column] * weight_y[row];
        end
      end
      result[12 * channel +: 12] = 12'(total >> 16);
    end
    return result;
  endfunction

  logic [LANES-1:0]          request_valid_pipe [SLICE_LATENCY-1];
  logic [LANES*2-1:0]        request_slice_pipe [SLICE_LATENCY-1];
  logic [LANES*REQ_BITS-1:0] request_data_pipe [SLICE_LATENCY-1];

  always @(posedge clk) begin
    request_valid_pipe[0] <= rst_n ? req_valid : '0;
    request_slice_pipe[0] <= req_slice;
    request_data_pipe[0] <= req_data;
    for (int stage = 1; stage < SLICE_LATENCY - 1; stage++) begin
      request_valid_pipe[stage] <= request_valid_pipe[stage - 1];
      request_slice_pipe[stage] <= request_slice_pipe[stage - 1];
      request_data_pipe[stage] <= request_data_pipe[stage - 1];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0]          slice_index;
      logic [REQ_BITS-1:0] request;
      int                  address;
      slice_index = request_slice_pipe[SLICE_LATENCY - 2][2 * lane +: 2];
      request = request_data_pipe[SLICE_LATENCY - 2][REQ_BITS * lane +: REQ_BITS];
      ret_valid[lane] <= request_valid_pipe[SLICE_LATENCY - 2][lane];
      ret_data[RET_BITS * lane +: RET_BITS] <= request_valid_pipe[SLICE_LATENCY - 2][lane]
          ? filter(lane / BLEND_LANES, slice_index, request) : '0;
    end
  end

  // every request names a published tile of its slice, at its density
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_valid[lane]) begin
          int address;
          address = ((lane / BLEND_LANES) * 4 + int'(req_slice[2 * lane +: 2])) * 64
                    + int'(req_data[REQ_BITS * lane +: 6]);
          if (!published[address] || (tile_info[address][17:16] != req_data[REQ_BITS * lane + 6 +: 2])) begin
            if (errors < 10) begin
              $display("BENCH cycle %0d: lane %0d requests slice %0d slot %0d, not a published tile",
                       cycle, lane, req_slice[2 * lane +: 2], req_data[REQ_BITS * lane +: 6]);
            end
            errors++;
          end
        end
      end
    end
  end

  // egress queue of six entries, ready while at most three are full
  int egress = 0;

  always @(posedge clk) begin
    bit drain;
    drain = (egress > 0) && (($urandom % 100) >= stall_percent);
    if (rst_n && pix_valid) begin
      logic [71:0] want;
      want = expected[beats];
      if ((want[71:68] != 4'h1) || (want[65:0] != {pix_sof, pix_last, pix_data})) begin
        if (errors < 10) begin
          $display("BENCH beat %0d: got sof %0d last %0d %016x, want %018x",
                   beats, pix_sof, pix_last, pix_data, want);
        end
        errors++;
      end
      beats <= beats + 1;
    end
    egress = egress + int'(rst_n && pix_valid) - int'(drain);
    if (egress > EGRESS_DEPTH) begin
      $display("BENCH cycle %0d: egress queue overflow", cycle);
      errors++;
    end
    pix_ready <= (egress <= 3);
  end

  // run
  int expected_beats;

  initial begin
    expected_beats = 0;
    repeat (4) @(posedge clk);
    while (expected[expected_beats][71:68] == 4'h1) begin
      expected_beats++;
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    while ((beats < expected_beats) && (cycle < 100000)) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    if (beats != expected_beats) begin
      $display("BENCH %0d of %0d beats by cycle %0d", beats, expected_beats, cycle);
      errors++;
    end
    if ((frame_starts != 2) || (dones != 12) || stat_busy || (egress < 0)) begin
      $display("BENCH frame starts %0d, done pulses %0d, busy %0d", frame_starts, dones, stat_busy);
      errors++;
    end
    $display("BENCH lanes %0d, linearize %0d: %0d beats in %0d cycles, %0d cycles with requests, %0d waiting",
             BLEND_LANES, perentie_rev_pkg::LINEARIZE, beats, cycle, issue_cycles, waiting_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
