// Unit test of the top level with stand-in partitions
`timescale 1ps / 1ps

module perentie_tbr_unit_tb;

  import perentie_pkg::*;

  // ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         tile_tvalid;
  logic         tile_tready;
  logic [127:0] tile_tdata;
  logic [23:0]  tile_tuser;
  logic         tile_tlast;
  logic         pix_tvalid;
  logic         pix_tready;
  logic [63:0]  pix_tdata;
  logic [0:0]   pix_tuser;
  logic         pix_tlast;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  perentie_tbr dut (.*);

  // clocks: 925 ps core, 10 ns ring
  initial begin
    clk = 1'b0;
    forever begin
      #462 clk = 1'b1;
      #463 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #5000 ring_clk = ~ring_clk;
    end
  end

  always @(negedge clk) begin
    mock_pkg::cycle++;
  end

  // checks, one of which can be inverted to show that it fails
  string break_name;
  int    failures;
  bit    verbose;

  function automatic void check(input string name, input bit ok, input string detail = "");
    if (name == break_name) begin
      ok = !ok;
    end
    if (!ok) begin
      failures++;
      $display("CHECK FAIL %s %s", name, detail);
    end else begin
      $display("check ok %s", name);
    end
  endfunction

  // tile stream driver, fed from a queue
  typedef struct {
    logic [23:0]  user;
    logic [127:0] data;
    logic         last;
  } beat_t;

  beat_t tile_queue[$];
  int    beats_accepted;
  bit    transferred;

  always @(posedge clk) begin
    transferred = tile_tvalid && tile_tready;
    if (transferred) begin
      beats_accepted++;
      if (verbose && tile_tlast) begin
        $display("last beat taken at edge %0d", mock_pkg::cycle);
      end
    end
  end

  initial begin
    tile_tvalid = 1'b0;
    tile_tdata = '0;
    tile_tuser = '0;
    tile_tlast = 1'b0;
    forever begin
      @(negedge clk);
      if (!tile_tvalid || transferred) begin
        if (tile_queue.size() > 0) begin
          beat_t b;
          b = tile_queue.pop_front();
          tile_tvalid = 1'b1;
          tile_tuser = b.user;
          tile_tdata = b.data;
          tile_tlast = b.last;
        end else begin
          tile_tvalid = 1'b0;
        end
      end
    end
  end

  function automatic logic [23:0] user_field(input logic [1:0] kind, input logic first, input logic eye,
                                              input logic [7:0] x, input logic [7:0] y,
                                              input logic [1:0] density);
    return {2'd0, density, y, x, eye, first, kind};
  endfunction

  function automatic int beats_of(input logic [1:0] density);
    return density == 2'd0 ? 64 : (density == 2'd1 ? 16 : 4);
  endfunction

  // a whole TILE, texel data tagged with tile and beat
  task automatic send_tile(input logic eye, input logic [7:0] tx, input logic [7:0] ty,
                           input logic [1:0] density);
    int n;
    n = beats_of(density);
    for (int b = 0; b < n; b++) begin
      beat_t beat;
      beat.user = user_field(CMD_TILE, b == 0, eye, tx, ty, density);
      beat.data = {32'(b), 8'd0, eye, 7'd0, ty, tx, 64'h0123_4567_89AB_CDEF};
      beat.last = b == n - 1;
      tile_queue.push_back(beat);
    end
  endtask

  task automatic send_single(input logic [1:0] kind, input logic eye, input logic [7:0] x,
                             input logic [7:0] y, input logic [127:0] data);
    beat_t beat;
    beat.user = user_field(kind, 1'b1, eye, x, y, 2'd0);
    beat.data = data;
    beat.last = 1'b1;
    tile_queue.push_back(beat);
  endtask

  function automatic logic [31:0] retire_field(input logic eye, input logic [7:0] tx,
                                               input logic [7:0] ty);
    return {1'b1, 14'd0, eye, ty, tx};
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_stream_idle(input int limit);
    int k;
    k = 0;
    while ((tile_queue.size() > 0 || tile_tvalid) && k < limit) begin
      @(posedge clk);
      k++;
    end
  endtask

  // walker stand-in pulses
  task automatic walker_frame_start();
    @(negedge clk);
    mock_pkg::stat_frame_start_request = 1'b1;
    @(negedge clk);
    mock_pkg::stat_frame_start_request = 1'b0;
  endtask

  task automatic walker_done();
    @(negedge clk);
    mock_pkg::stat_done_request = 1'b1;
    @(negedge clk);
    mock_pkg::stat_done_request = 1'b0;
  endtask

  // load log queries
  function automatic int count_loads(input logic [1:0] kind);
    int n;
    n = 0;
    foreach (mock_pkg::loads[i]) begin
      if (mock_pkg::loads[i].kind == kind) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int find_load(input logic [1:0] kind, input logic eye, input logic [15:0] addr);
    foreach (mock_pkg::loads[i]) begin
      if (mock_pkg::loads[i].kind == kind && mock_pkg::loads[i].eye == eye
          && mock_pkg::loads[i].addr == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] publish_data(input logic [5:0] slot, input logic [1:0] density,
                                               input logic [7:0] tx, input logic [7:0] ty);
    return {40'd0, ty, tx, density, slot};
  endfunction

  // checks that the writes of one tile are all present, in order, and land before a cycle
  function automatic bit tile_written(input logic eye, input logic [7:0] tx, input logic [7:0] ty,
                                      input logic [1:0] density, input logic [5:0] slot,
                                      input longint deadline, output longint last_cycle);
    int     n;
    int     seen;
    int     slice;
    int     quarter;
    n = beats_of(density);
    quarter = 4 >> density;
    slice = 2 * ty[0] + tx[0];
    seen = 0;
    last_cycle = 0;
    foreach (mock_pkg::writes[i]) begin
      if (mock_pkg::writes[i].data[79:64] == {ty, tx} && mock_pkg::writes[i].data[87] == eye) begin
        int b;
        int j;
        logic [6:0] addr;
        b = mock_pkg::writes[i].data[127:96];
        j = b / quarter;
        addr = 7'(2 * slot + (j / 2) * quarter + (b % quarter));
        if (b != seen || mock_pkg::writes[i].slice != slice || mock_pkg::writes[i].eye != eye
            || mock_pkg::writes[i].addr != addr || mock_pkg::writes[i].row != 1'(j)) begin
          return 1'b0;
        end
        seen++;
        last_cycle = mock_pkg::writes[i].cycle;
      end
    end
    return (seen == n) && (last_cycle < deadline);
  endfunction

  // register ring
  int        ring_cycle;
  logic [8:0] ring_in_log [int];
  logic [8:0] ring_out_log [int];

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_in_log[ring_cycle] = {ring_in_valid, ring_in_data};
    ring_out_log[ring_cycle] = {ring_out_valid, ring_out_data};
  end

  // Sends four bytes on consecutive ring cycles and returns what leaves the node eight
  // cycles after each, with a flag that no other byte left around them.
  task automatic ring_packet(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                             input logic [7:0] b3, output logic [7:0] response [4],
                             output bit aligned);
    int start;
    logic [7:0] bytes [4];
    bytes = '{b0, b1, b2, b3};
    @(negedge ring_clk);
    start = ring_cycle + 1;
    for (int k = 0; k < 4; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    while (ring_cycle < start + 12) begin
      @(negedge ring_clk);
    end
    aligned = !ring_out_log[start + 7][8] && !ring_out_log[start + 12][8];
    for (int k = 0; k < 4; k++) begin
      response[k] = ring_out_log[start + 8 + k][7:0];
      aligned = aligned && ring_out_log[start + 8 + k][8];
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [5:0] status,
                           output logic [15:0] data, output bit ok_shape);
    logic [7:0] r [4];
    bit aligned;
    ring_packet({RING_READ, 6'd0}, address, 8'h00, 8'h00, r, aligned);
    status = r[0][5:0];
    data = {r[2], r[3]};
    ok_shape = aligned && (r[0][7:6] == RING_RESPONSE) && (r[1] == address);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value,
                            output logic [5:0] status, output bit ok_shape);
    logic [7:0] r [4];
    bit aligned;
    ring_packet({RING_WRITE, 6'd0}, address, value[15:8], value[7:0], r, aligned);
    status = r[0][5:0];
    ok_shape = aligned && (r[0][7:6] == RING_RESPONSE) && (r[1] == address) && ({r[2], r[3]} == value);
  endtask

  task automatic ring_gap(input int n);
    repeat (n) @(negedge ring_clk);
  endtask

  // core reset alone
  task automatic core_reset(input int low_ps);
    mock_pkg::loads.delete();
    mock_pkg::writes.delete();
    tile_queue.delete();
    rst_n = 1'b0;
    #(low_ps);
    rst_n = 1'b1;
  endtask

  // a fresh core with a started frame of 4 x 3 display tiles
  task automatic fresh_frame();
    logic [5:0]  status;
    logic [15:0] data;
    bit          shape;
    core_reset(20000);
    ring_gap(6);
    ring_write(REG_DST_TILES_X, 16'd4, status, shape);
    ring_write(REG_DST_TILES_Y, 16'd3, status, shape);
    send_single(CMD_FRAME, 1'b0, 8'd0, 8'd0, '0);
    wait_stream_idle(200);
    wait_cycles(10);
    walker_frame_start();
    wait_cycles(4);
  endtask

  // egress monitor
  int  pixels_received;
  bit  pixel_order_ok;
  bit  ready_rule_ok;
  bit  pixel_random;

  initial begin
    pix_tready = 1'b1;
    forever begin
      @(negedge clk);
      if (pixel_random) begin
        pix_tready = ($urandom % 100) < 60;
      end else begin
        pix_tready = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) begin
      if (pix_tdata != {32'(pixels_received), ~32'(pixels_received)}
          || pix_tuser[0] != (pixels_received == 0) || pix_tlast != ((pixels_received % 16) == 15)) begin
        pixel_order_ok = 1'b0;
      end
      pixels_received++;
    end
    if (dut.resolve_pix_ready
        && (32'(dut.u_egress.back_count) + 32'(dut.u_egress.out_valid) > EGRESS_DEPTH / 2)) begin
      ready_rule_ok = 1'b0;
    end
  end

  // crossbar monitor
  localparam int LANE_COUNT = EYES * BLEND_LANES;

  logic [LANE_COUNT-1:0]          issued_valid [$];
  logic [LANE_COUNT*2-1:0]        issued_slice [$];
  logic [LANE_COUNT*REQ_BITS-1:0] issued_data [$];
  bit                             request_map_ok;
  bit                             return_map_ok;
  int                             returns_seen;

  always @(posedge clk) begin
    logic [LANE_COUNT-1:0]          v;
    logic [LANE_COUNT*2-1:0]        s;
    logic [LANE_COUNT*REQ_BITS-1:0] d;
    v = dut.lane_req_valid;
    s = dut.lane_req_slice;
    d = dut.lane_req_data;
    // requests reach the slices in the same cycle
    for (int sl = 0; sl < SLICES; sl++) begin
      for (int e = 0; e < EYES; e++) begin
        logic                expect_valid;
        logic [REQ_BITS-1:0] expect_data;
        expect_valid = 1'b0;
        expect_data = '0;
        for (int l = 0; l < BLEND_LANES; l++) begin
          if (v[e*BLEND_LANES + l] && s[2*(e*BLEND_LANES + l) +: 2] == 2'(sl)) begin
            expect_valid = 1'b1;
            expect_data = d[(e*BLEND_LANES + l)*REQ_BITS +: REQ_BITS];
          end
        end
        if (dut.slice_req_valid[sl*EYES + e] != expect_valid
            || (expect_valid && dut.slice_req_data[(sl*EYES + e)*REQ_BITS +: REQ_BITS] != expect_data)) begin
          request_map_ok = 1'b0;
        end
      end
    end
    // returns reach the lanes SLICE_LATENCY cycles later
    issued_valid.push_back(v);
    issued_slice.push_back(s);
    issued_data.push_back(d);
    if (issued_valid.size() > SLICE_LATENCY) begin
      logic [LANE_COUNT-1:0]          old_v;
      logic [LANE_COUNT*2-1:0]        old_s;
      logic [LANE_COUNT*REQ_BITS-1:0] old_d;
      old_v = issued_valid.pop_front();
      old_s = issued_slice.pop_front();
      old_d = issued_data.pop_front();
      for (int e = 0; e < EYES; e++) begin
        for (int l = 0; l < BLEND_LANES; l++) begin
          int lane;
          lane = e*BLEND_LANES + l;
          if (dut.lane_ret_valid[lane] != old_v[lane]) begin
            if (verbose && return_map_ok) begin
              $display("return valid lane %0d got %b expected %b at %0d", lane, dut.lane_ret_valid[lane],
                       old_v[lane], mock_pkg::cycle);
            end
            return_map_ok = 1'b0;
          end else if (old_v[lane]) begin
            returns_seen++;
            if (dut.lane_ret_data[lane*RET_BITS +: RET_BITS]
                != mock_pkg::sample_for(int'(old_s[2*lane +: 2]), e, old_d[lane*REQ_BITS +: REQ_BITS])) begin
              if (verbose && return_map_ok) begin
                $display("return data lane %0d got %h expected %h", lane,
                         dut.lane_ret_data[lane*RET_BITS +: RET_BITS],
                         mock_pkg::sample_for(int'(old_s[2*lane +: 2]), e, old_d[lane*REQ_BITS +: REQ_BITS]));
              end
              return_map_ok = 1'b0;
            end
          end
        end
      end
    end
  end

  // watchdog
  initial begin
    #400us;
    $display("CHECK FAIL watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  // test sequence
  initial begin
    logic [5:0]  status;
    logic [15:0] data;
    bit          shape;
    logic [7:0]  r [4];
    bit          aligned;
    int          i0;
    int          i1;
    longint      last_write;

    if (!$value$plusargs("break=%s", break_name)) begin
      break_name = "";
    end
    failures = 0;
    verbose = $test$plusargs("verbose");
    pixel_order_ok = 1'b1;
    ready_rule_ok = 1'b1;
    request_map_ok = 1'b1;
    return_map_ok = 1'b1;
    pixel_random = 1'b0;
    mock_pkg::stat_done_request = 1'b0;
    mock_pkg::stat_frame_start_request = 1'b0;
    mock_pkg::stat_waiting_level = 1'b0;
    mock_pkg::stat_busy_level = 1'b0;
    mock_pkg::lane_valid = '0;
    mock_pkg::lane_slice = '0;
    mock_pkg::lane_data = '0;
    mock_pkg::pixels_left = 0;
    mock_pkg::pixels_sent = 0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both resets
    #(23ns);
    check("tready_low_in_reset", !tile_tready && !pix_tvalid && !ring_out_valid);
    rst_n = 1'b1;
    #(7ns);
    ring_rst_n = 1'b1;
    ring_gap(8);

    // register ring
    ring_read(REG_ID, status, data, shape);
    check("ring_delay_and_id", shape && status == STATUS_OK && data == {ID_PART, 4'(BLEND_LANES), 4'd0},
          $sformatf("status %0d data %h", status, data));
    ring_write(REG_SCRATCH, 16'hBEEF, status, shape);
    check("write_response", shape && status == STATUS_OK);
    ring_read(REG_SCRATCH, status, data, shape);
    check("scratch_read_back", shape && status == STATUS_OK && data == 16'hBEEF);
    ring_write(REG_DST_TILES_X, 16'h1234, status, shape);
    ring_read(REG_DST_TILES_X, status, data, shape);
    check("unused_bits_zero", status == STATUS_OK && data == 16'h0034, $sformatf("%h", data));
    ring_read(8'h20, status, data, shape);
    check("no_register", shape && status == STATUS_NO_REGISTER);

    ring_packet({RING_READ, 6'd2}, REG_ID, 8'h5A, 8'hA5, r, aligned);
    check("hop_count_forward", aligned && r[0] == {RING_READ, 6'd1} && r[1] == REG_ID
          && r[2] == 8'h5A && r[3] == 8'hA5);
    ring_packet({RING_RESPONSE, 6'd0}, 8'h03, 8'h11, 8'h22, r, aligned);
    check("response_passes", aligned && r[0] == {RING_RESPONSE, 6'd0} && r[1] == 8'h03
          && r[2] == 8'h11 && r[3] == 8'h22);
    ring_packet({2'd0, 6'd0}, REG_SCRATCH, 8'h11, 8'h22, r, aligned);
    check("reserved_passes", aligned && r[0] == 8'h00 && r[1] == REG_SCRATCH);

    // two requests back to back: the second finds the first still completing
    begin
      int start;
      logic [7:0] bytes [8];
      bytes = '{{RING_READ, 6'd0}, REG_SCRATCH, 8'h00, 8'h00, {RING_READ, 6'd0}, REG_ID, 8'h00, 8'h00};
      @(negedge ring_clk);
      start = ring_cycle + 1;
      for (int k = 0; k < 8; k++) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[k];
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_gap(14);
      check("busy", ring_out_log[start + 8] == {1'b1, RING_RESPONSE, STATUS_OK}
            && ring_out_log[start + 12] == {1'b1, RING_RESPONSE, STATUS_BUSY});
    end

    // a packet cut short is forwarded unchanged and has no effect
    begin
      int start;
      logic [7:0] bytes [3];
      bytes = '{{RING_WRITE, 6'd0}, REG_SCRATCH, 8'h11};
      @(negedge ring_clk);
      start = ring_cycle + 1;
      for (int k = 0; k < 3; k++) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[k];
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_gap(12);
      ring_read(REG_SCRATCH, status, data, shape);
      check("cut_short_packet", ring_out_log[start + 8] == {1'b1, RING_WRITE, 6'd0}
            && ring_out_log[start + 9] == {1'b1, REG_SCRATCH} && ring_out_log[start + 10] == {1'b1, 8'h11}
            && !ring_out_log[start + 11][8] && data == 16'hBEEF);
    end

    // core reset alone: NOT_READY during it, and an access right after it completes
    begin
      rst_n = 1'b0;
      ring_gap(4);
      check("tready_low_in_core_reset", !tile_tready && !pix_tvalid);
      ring_read(REG_SCRATCH, status, data, shape);
      check("not_ready_in_core_reset", shape && status == STATUS_NOT_READY);
      @(negedge ring_clk);
      #(1ns);
      rst_n = 1'b1;
      ring_read(REG_SCRATCH, status, data, shape);
      check("first_access_after_core_reset", shape && status == STATUS_OK && data == 16'h0000,
            $sformatf("status %0d data %h", status, data));
    end

    // a write whose handshake is cut by a short core reset has no effect after it
    begin
      int start;
      logic [7:0] bytes [4];
      ring_write(REG_SCRATCH, 16'h1357, status, shape);
      bytes = '{{RING_WRITE, 6'd0}, REG_SCRATCH, 8'h55, 8'h55};
      @(negedge ring_clk);
      start = ring_cycle + 1;
      for (int k = 0; k < 4; k++) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[k];
        if (k == 3) begin
          // the request rises at the edge that takes the fourth byte
          @(posedge ring_clk);
          #(300);
          rst_n = 1'b0;
          #(2500);
          rst_n = 1'b1;
          @(negedge ring_clk);
        end else begin
          @(negedge ring_clk);
        end
      end
      ring_in_valid = 1'b0;
      ring_gap(14);
      check("access_across_core_reset", ring_out_log[start + 8] == {1'b1, RING_RESPONSE, STATUS_NOT_READY},
            $sformatf("%h", ring_out_log[start + 8]));
      ring_gap(4);
      ring_read(REG_SCRATCH, status, data, shape);
      check("no_effect_after_core_reset", status == STATUS_OK && data == 16'h0000, $sformatf("%h", data));
    end

    // ring reset alone: the access is abandoned, a completed write stands
    begin
      int start;
      logic [7:0] bytes [4];
      bytes = '{{RING_WRITE, 6'd0}, REG_SCRATCH, 8'h77, 8'h77};
      @(negedge ring_clk);
      start = ring_cycle + 1;
      for (int k = 0; k < 4; k++) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[k];
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_gap(2);
      ring_rst_n = 1'b0;
      ring_gap(3);
      check("ring_reset_drops_output", !ring_out_valid);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      // First cycle after release: the node is still held by its synchronizer, so the
      // first two bytes are dropped. The rest looks like a request but is not framed.
      begin
        logic [7:0] tail [6];
        tail = '{8'h11, 8'h22, {RING_READ, 6'd0}, REG_ID, 8'h00, 8'h00};
        start = ring_cycle + 1;
        for (int k = 0; k < 6; k++) begin
          ring_in_valid = 1'b1;
          ring_in_data = tail[k];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_gap(14);
        check("ring_reset_no_response", !ring_out_log[start + 8][8] && !ring_out_log[start + 9][8]
              && ring_out_log[start + 10] == {1'b1, RING_READ, 6'd0}
              && ring_out_log[start + 11] == {1'b1, REG_ID}
              && ring_out_log[start + 12] == {1'b1, 8'h00} && ring_out_log[start + 13] == {1'b1, 8'h00});
      end
      ring_read(REG_SCRATCH, status, data, shape);
      check("ring_reset_write_stands", shape && status == STATUS_OK && data == 16'h7777,
            $sformatf("status %0d data %h", status, data));
    end

    // an access in the first cycle the ring node is out of reset
    begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_gap(3);
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring_read(REG_SCRATCH, status, data, shape);
      check("first_access_after_ring_reset", shape && status == STATUS_OK && data == 16'h7777,
            $sformatf("status %0d data %h", status, data));
    end

    // stream: discard until FRAME, then the frame's configuration
    core_reset(20000);
    ring_gap(6);
    ring_read(REG_STATUS, status, data, shape);
    check("status_waiting_for_frame", status == STATUS_OK && data == 16'h0020, $sformatf("%h", data));
    ring_write(REG_DST_TILES_X, 16'd4, status, shape);
    ring_write(REG_DST_TILES_Y, 16'd3, status, shape);
    send_tile(1'b0, 8'd0, 8'd0, DENSITY_QUARTER);
    send_single(CMD_MESH, 1'b0, 8'd0, 8'd0, '0);
    wait_stream_idle(200);
    wait_cycles(20);
    check("discard_before_frame", beats_accepted > 0 && mock_pkg::writes.size() == 0
          && mock_pkg::loads.size() == 0);
    send_single(CMD_FRAME, 1'b0, 8'd0, 8'd0, '0);
    wait_stream_idle(200);
    wait_cycles(10);
    ring_read(REG_STATUS, status, data, shape);
    check("frame_load", count_loads(LOAD_FRAME) == 1 && data == 16'h0000);
    check("frame_configuration", dut.cfg_dst_tiles_x == 8'd4 && dut.cfg_dst_tiles_y == 8'd3);
    walker_frame_start();

    // allocation: writes, publish after the last write, lowest aligned blocks
    send_tile(1'b0, 8'd0, 8'd0, DENSITY_FULL);
    send_tile(1'b0, 8'd2, 8'd0, DENSITY_HALF);
    send_tile(1'b0, 8'd4, 8'd0, DENSITY_QUARTER);
    send_tile(1'b1, 8'd6, 8'd0, DENSITY_QUARTER);
    wait_stream_idle(400);
    wait_cycles(20);
    i0 = find_load(LOAD_PUBLISH, 1'b0, 16'd0);
    check("full_tile_publish", i0 >= 0 && mock_pkg::loads[i0].data == publish_data(6'd0, DENSITY_FULL, 8'd0, 8'd0));
    check("writes_before_publish", i0 >= 0 && tile_written(1'b0, 8'd0, 8'd0, DENSITY_FULL, 6'd0,
          mock_pkg::loads[i0].cycle, last_write));
    if (verbose) begin
      $display("tile (0, 0): last macro write at edge %0d, publish registered at edge %0d", last_write,
               mock_pkg::loads[find_load(LOAD_PUBLISH, 1'b0, 16'd0)].cycle);
    end
    i0 = find_load(LOAD_PUBLISH, 1'b0, 16'd2);
    i1 = find_load(LOAD_PUBLISH, 1'b0, 16'd4);
    check("lowest_aligned_block", i0 >= 0 && i1 >= 0
          && mock_pkg::loads[i0].data == publish_data(6'd16, DENSITY_HALF, 8'd2, 8'd0)
          && mock_pkg::loads[i1].data == publish_data(6'd20, DENSITY_QUARTER, 8'd4, 8'd0));
    i0 = find_load(LOAD_PUBLISH, 1'b1, 16'd6);
    check("eyes_apart", i0 >= 0 && mock_pkg::loads[i0].data == publish_data(6'd0, DENSITY_QUARTER, 8'd6, 8'd0)
          && tile_written(1'b1, 8'd6, 8'd0, DENSITY_QUARTER, 6'd0, mock_pkg::loads[i0].cycle, last_write));

    // retire waits for the walker, and its clear goes before the entry's next publish
    send_single(CMD_RETIRE, 1'b0, 8'd0, 8'd0, {96'd0, retire_field(1'b0, 8'd0, 8'd0)});
    send_tile(1'b0, 8'd8, 8'd0, DENSITY_QUARTER);
    wait_cycles(60);
    check("entry_busy_waits", find_load(LOAD_CLEAR, 1'b0, 16'd0) < 0 && count_loads(LOAD_PUBLISH) == 4);
    walker_done();
    wait_stream_idle(200);
    wait_cycles(30);
    i0 = find_load(LOAD_CLEAR, 1'b0, 16'd0);
    i1 = -1;
    foreach (mock_pkg::loads[i]) begin
      if (mock_pkg::loads[i].kind == LOAD_PUBLISH && mock_pkg::loads[i].addr == 16'd0
          && mock_pkg::loads[i].data == publish_data(6'd0, DENSITY_QUARTER, 8'd8, 8'd0)) begin
        i1 = i;
      end
    end
    if (verbose) begin
      foreach (mock_pkg::loads[i]) begin
        $display("load %0d cycle %0d kind %0d eye %0d addr %h data %h", i, mock_pkg::loads[i].cycle,
                 mock_pkg::loads[i].kind, mock_pkg::loads[i].eye, mock_pkg::loads[i].addr,
                 mock_pkg::loads[i].data);
      end
    end
    check("retire_after_walker", i0 >= 0);
    check("clear_before_next_publish", i0 >= 0 && i1 > i0);

    // retire of display tile (1, 0) waits for the second finished tile
    send_single(CMD_RETIRE, 1'b0, 8'd1, 8'd0, {96'd0, retire_field(1'b0, 8'd2, 8'd0)});
    wait_cycles(40);
    check("retire_in_walker_order", find_load(LOAD_CLEAR, 1'b0, 16'd2) < 0);
    walker_done();
    wait_cycles(30);
    check("retire_second_tile", find_load(LOAD_CLEAR, 1'b0, 16'd2) >= 0);

    // tiles that are not resident are ignored
    send_single(CMD_RETIRE, 1'b0, 8'd1, 8'd0,
                {32'd0, retire_field(1'b0, 8'd12, 8'd0), retire_field(1'b1, 8'd3, 8'd5),
                 32'd0});
    wait_cycles(40);
    check("retire_not_resident", find_load(LOAD_CLEAR, 1'b0, 16'd4) < 0 && count_loads(LOAD_CLEAR) == 2);

    // a full slice waits for a free block
    send_tile(1'b0, 8'd1, 8'd0, DENSITY_FULL);
    send_tile(1'b0, 8'd3, 8'd0, DENSITY_FULL);
    send_tile(1'b0, 8'd5, 8'd0, DENSITY_FULL);
    send_tile(1'b0, 8'd7, 8'd0, DENSITY_FULL);
    send_single(CMD_RETIRE, 1'b0, 8'd2, 8'd0, {96'd0, retire_field(1'b0, 8'd3, 8'd0)});
    send_tile(1'b0, 8'd9, 8'd2, DENSITY_FULL);
    wait_cycles(400);
    check("pool_full_waits", find_load(LOAD_PUBLISH, 1'b0, 16'h11) < 0 && !tile_tready);
    walker_done();
    wait_stream_idle(400);
    wait_cycles(30);
    i0 = find_load(LOAD_PUBLISH, 1'b0, 16'h11);
    check("freed_block_reused", i0 >= 0
          && mock_pkg::loads[i0].data == publish_data(6'd16, DENSITY_FULL, 8'd9, 8'd2));

    // a FRAME waits until the walker has started the previous one
    send_single(CMD_FRAME, 1'b0, 8'd0, 8'd0, '0);
    send_single(CMD_FRAME, 1'b0, 8'd0, 8'd0, '0);
    wait_cycles(60);
    check("frame_waits_for_walker", count_loads(LOAD_FRAME) == 2);
    walker_frame_start();
    wait_cycles(20);
    check("frame_after_walker", count_loads(LOAD_FRAME) == 3);

    // MESH holds
    fresh_frame();
    mock_pkg::loads.delete();
    send_single(CMD_MESH, 1'b0, 8'd0, 8'd2, {64'h2222_2222_3333_3333, 64'h0000_0001_1111_1111});
    wait_cycles(40);
    check("mesh_row_waits", count_loads(LOAD_MESH) == 0);
    walker_done();
    walker_done();
    walker_done();
    wait_cycles(20);
    check("mesh_row_waits_last_needed_tile", count_loads(LOAD_MESH) == 0);
    walker_done();
    wait_cycles(20);
    i0 = find_load(LOAD_MESH, 1'b0, {8'd2, 8'd0});
    i1 = find_load(LOAD_MESH, 1'b0, {8'd2, 8'd2});
    check("mesh_words", count_loads(LOAD_MESH) == 2 && i0 >= 0 && i1 == i0 + 1
          && mock_pkg::loads[i0].data == 64'h0000_0001_1111_1111
          && mock_pkg::loads[i1].data == 64'h2222_2222_3333_3333);
    send_single(CMD_MESH, 1'b0, 8'd4, 8'd2, {64'h4, 64'h5});
    wait_cycles(30);
    check("mesh_past_last_column", count_loads(LOAD_MESH) == 3
          && find_load(LOAD_MESH, 1'b0, {8'd2, 8'd4}) == 2);
    send_single(CMD_FRAME, 1'b0, 8'd0, 8'd0, '0);
    send_single(CMD_MESH, 1'b1, 8'd0, 8'd0, {64'h6, 64'h7});
    wait_cycles(40);
    check("mesh_waits_for_frame_start", count_loads(LOAD_MESH) == 3);
    walker_done();
    walker_done();
    wait_cycles(10);
    walker_frame_start();
    wait_cycles(20);
    check("mesh_after_frame_start", count_loads(LOAD_MESH) == 5);

    // stream errors
    fresh_frame();
    begin
      beat_t beat;
      for (int b = 0; b < 12; b++) begin
        beat.user = user_field(CMD_TILE, b == 0, 1'b0, 8'd0, 8'd0, DENSITY_FULL);
        beat.data = '0;
        beat.last = b == 9;
        tile_queue.push_back(beat);
      end
      wait_cycles(60);
      ring_read(REG_STATUS, status, data, shape);
      check("error_tlast_early", data[ERROR_FRAMING] && !tile_tready && count_loads(LOAD_PUBLISH) == 0,
            $sformatf("%h", data));
      wait_cycles(100);
      check("error_holds_tready", !tile_tready);
    end

    fresh_frame();
    begin
      beat_t beat;
      for (int b = 0; b < 4; b++) begin
        beat.user = user_field(CMD_TILE, b == 0, 1'b0, 8'd0, 8'd0, DENSITY_QUARTER);
        beat.data = '0;
        beat.last = 1'b0;
        tile_queue.push_back(beat);
      end
      wait_cycles(30);
      ring_read(REG_STATUS, status, data, shape);
      check("error_tlast_missing", data[ERROR_FRAMING] && count_loads(LOAD_PUBLISH) == 0);
    end

    fresh_frame();
    begin
      beat_t beat;
      beat.user = user_field(CMD_RETIRE, 1'b1, 1'b0, 8'd0, 8'd0, 2'd0);
      beat.data = '0;
      beat.last = 1'b0;
      tile_queue.push_back(beat);
      wait_cycles(30);
      ring_read(REG_STATUS, status, data, shape);
      check("error_one_beat_without_tlast", data[ERROR_FRAMING]);
    end

    fresh_frame();
    begin
      beat_t beat;
      beat.user = user_field(CMD_TILE, 1'b0, 1'b0, 8'd0, 8'd0, DENSITY_QUARTER);
      beat.data = '0;
      beat.last = 1'b0;
      tile_queue.push_back(beat);
      wait_cycles(30);
      ring_read(REG_STATUS, status, data, shape);
      check("error_first_missing", data[ERROR_FRAMING] && mock_pkg::writes.size() == 0);
    end

    fresh_frame();
    send_tile(1'b0, 8'd0, 8'd0, 2'd3);
    wait_cycles(30);
    ring_read(REG_STATUS, status, data, shape);
    check("error_density_3", data[ERROR_FRAMING] && mock_pkg::writes.size() == 0);

    fresh_frame();
    send_single(CMD_MESH, 1'b0, 8'd4, 8'd0, {64'h1, 64'h2});
    wait_cycles(30);
    ring_read(REG_STATUS, status, data, shape);
    check("error_mesh_column_order", data[ERROR_FRAMING] && count_loads(LOAD_MESH) == 0);

    fresh_frame();
    send_single(CMD_RETIRE, 1'b0, 8'd4, 8'd0, {96'd0, retire_field(1'b0, 8'd0, 8'd0)});
    wait_cycles(30);
    ring_read(REG_STATUS, status, data, shape);
    check("error_retire_outside", data[ERROR_RETIRE] && !data[ERROR_FRAMING] && !tile_tready);

    // deadlock: a TILE waits on its entry while the walker waits, for more than 1,024 cycles
    fresh_frame();
    send_tile(1'b0, 8'd0, 8'd0, DENSITY_QUARTER);
    wait_stream_idle(100);
    send_tile(1'b0, 8'd8, 8'd0, DENSITY_QUARTER);
    wait_cycles(10);
    @(negedge clk);
    mock_pkg::stat_waiting_level = 1'b1;
    wait_cycles(1000);
    check("deadlock_not_early", dut.errors == 3'd0);
    wait_cycles(40);
    check("deadlock_raised", dut.errors == 3'b100);
    mock_pkg::stat_waiting_level = 1'b0;

    // pixel egress under random pix_tready
    core_reset(20000);
    wait_cycles(10);
    pixel_random = 1'b1;
    mock_pkg::pixels_sent = 0;
    mock_pkg::pixels_left = 3000;
    pixels_received = 0;
    wait_cycles(8000);
    pixel_random = 1'b0;
    wait_cycles(20);
    check("egress_order", pixel_order_ok);
    check("egress_count", pixels_received == 3000, $sformatf("%0d", pixels_received));
    check("egress_ready_rule", ready_rule_ok);

    // gather crossbar with random lanes, distinct slices per eye
    for (int t = 0; t < 300; t++) begin
      @(negedge clk);
      for (int e = 0; e < EYES; e++) begin
        int order [4];
        order = '{0, 1, 2, 3};
        order.shuffle();
        for (int l = 0; l < BLEND_LANES; l++) begin
          int lane;
          lane = e*BLEND_LANES + l;
          mock_pkg::lane_valid[lane] = ($urandom % 4) != 0;
          mock_pkg::lane_slice[2*lane +: 2] = 2'(order[l]);
          mock_pkg::lane_data[lane*REQ_BITS +: REQ_BITS] = {$urandom, 4'($urandom)};
        end
      end
    end
    @(negedge clk);
    mock_pkg::lane_valid = '0;
    wait_cycles(20);
    check("crossbar_requests", request_map_ok);
    check("crossbar_returns", return_map_ok && returns_seen > 1000, $sformatf("%0d", returns_seen));

    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
