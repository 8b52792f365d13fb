// Slice-level testbench of pool_slice, against the specification's sample arithmetic
`timescale 1ns/1ps
module pool_slice_tb;
  import perentie_tb_pkg::*;

  localparam int LATENCY = 7;
  localparam int ROUNDS = 80;
  localparam longint CYCLE_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [1:0]   req_valid;
  logic [71:0]  req_data;
  logic [1:0]   ret_valid;
  logic [95:0]  ret_data;
  logic         wr_valid;
  logic         wr_eye;
  logic         wr_row;
  logic [6:0]   wr_addr;
  logic [127:0] wr_data;
  logic [1:0]   scan_out;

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

  // clock
  real period_ns = 0.925;

  // Half periods in whole picoseconds, as in the top-level testbench. Halves
  // of 0.925 ns would round to 0.926 ns, which stretches the workload run.
  initial begin : core_clock
    int period_ps;
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // run state
  bit linearize = 1'b0;
  logic [31:0] random_state = 32'd1;
  longint cycle = 0;
  bit checking = 1'b0;
  int samples = 0;
  int targeted = 0;
  int ties = 0;
  int resets = 0;
  int reset_left = 0;
  int beats = 0;

  // The stored tiles, by eye and base unit. A tile is sampled only once all
  // its beats are written.
  logic [31:0] texel [2][64][16][16];
  int density [2][64];
  bit base [2][64];
  bit ready [2][64];
  int read_half = 1;

  // beats that rewrite one row of four texels of a finished tile
  typedef struct {
    int slot;
    int row;
    int group;
  } touch_t;

  touch_t touched [2][$];

  typedef struct {
    bit           eye;
    bit           row;
    logic [6:0]   address;
    logic [127:0] data;
  } beat_t;

  beat_t write_queue [$];
  int gap_left = 0;

  logic [47:0] offered [2];

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // sample arithmetic

  function automatic logic [11:0] widen(input logic [7:0] code, input bit linear);
    int knot [9] = '{0, 64, 224, 480, 864, 1408, 2176, 3072, 4128};
    int segment;
    int value;

    if (!linear) begin
      return {code, code[7:4]};
    end
    segment = int'(code) >> 5;
    value = knot[segment] + (((knot[segment + 1] - knot[segment]) * (int'(code) & 31)) >> 5);
    return (value > 4095) ? 12'd4095 : 12'(value);
  endfunction

  function automatic void clamp(input int coordinate, input int fraction, input int size, output int first,
                                output int weight);
    if (coordinate < 0) begin
      first = 0;
      weight = 0;
    end else if (coordinate >= size - 1) begin
      first = size - 2;
      weight = 256;
    end else begin
      first = coordinate;
      weight = fraction;
    end
  endfunction

  // The four channels' sums before rounding, in 1/65536 of a channel step.
  function automatic void filter_sums(input logic [31:0] tap [4], input int ex, input int ey,
                                      output longint sum [4]);
    for (int channel = 0; channel < 4; channel++) begin
      bit linear;

      linear = linearize && channel < 3;
      sum[channel] = longint'(widen(tap[0][8*channel +: 8], linear)) * (256 - ex) * (256 - ey)
                   + longint'(widen(tap[1][8*channel +: 8], linear)) * ex * (256 - ey)
                   + longint'(widen(tap[2][8*channel +: 8], linear)) * (256 - ex) * ey
                   + longint'(widen(tap[3][8*channel +: 8], linear)) * ex * ey;
    end
  endfunction

  function automatic void channel_sums(input int eye, input int slot, input int x0, input int y0, input int fx,
                                       input int fy, output longint sum [4]);
    int size;
    int xa;
    int ya;
    int ex;
    int ey;
    logic [31:0] tap [4];

    size = 16 >> density[eye][slot];
    clamp(x0, fx, size, xa, ex);
    clamp(y0, fy, size, ya, ey);
    tap[0] = texel[eye][slot][ya][xa];
    tap[1] = texel[eye][slot][ya][xa + 1];
    tap[2] = texel[eye][slot][ya + 1][xa];
    tap[3] = texel[eye][slot][ya + 1][xa + 1];
    filter_sums(tap, ex, ey, sum);
  endfunction

  function automatic logic [47:0] rounded_sample(input longint sum [4]);
    logic [47:0] result;

    for (int channel = 0; channel < 4; channel++) begin
      result[12*channel +: 12] = 12'((sum[channel] + 32768) >> 16);
    end
    return result;
  endfunction

  function automatic logic [47:0] expected_sample(input int eye, input int slot, input int x0, input int y0,
                                                  input int fx, input int fy);
    longint sum [4];

    channel_sums(eye, slot, x0, y0, fx, fy, sum);
    return rounded_sample(sum);
  endfunction

  // distance of the nearest channel from a tie, where half a step rounds up
  function automatic int tie_distance(input int eye, input int slot, input int x0, input int y0, input int fx,
                                      input int fy);
    longint sum [4];
    int best;

    channel_sums(eye, slot, x0, y0, fx, fy, sum);
    best = 65536;
    for (int channel = 0; channel < 4; channel++) begin
      int remainder;
      int distance;

      remainder = int'(sum[channel] % 65536);
      distance = (remainder >= 32768) ? remainder - 32768 : 32767 - remainder;
      if (distance < best) begin
        best = distance;
      end
    end
    return best;
  endfunction

  // tiles and beats

  function automatic logic [31:0] random_texel();
    logic [31:0] value;

    value = random_word();
    // now and then a channel at either end of its range
    if (value[3:0] == 4'd0) begin
      value[8*int'(value[5:4]) +: 8] = value[6] ? 8'hFF : 8'h00;
    end
    return value;
  endfunction

  // Beat b of a tile carries row j = b / (W/4), texels 4 (b mod W/4) to +3, at
  // word address 2 slot + (j >> 1)(W >> 2) + (i >> 2).
  function automatic beat_t tile_beat(input int eye, input int slot, input int row, input int group);
    beat_t beat;
    int size;

    size = 16 >> density[eye][slot];
    beat.eye = 1'(eye);
    beat.row = 1'(row);
    beat.address = 7'(2 * slot + (row >> 1) * (size >> 2) + group);
    for (int n = 0; n < 4; n++) begin
      beat.data[32*n +: 32] = texel[eye][slot][row][4 * group + n];
    end
    return beat;
  endfunction

  function automatic void plan_tile(input int eye, input int slot, input int tile_density);
    int size;

    density[eye][slot] = tile_density;
    base[eye][slot] = 1'b1;
    size = 16 >> tile_density;
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        texel[eye][slot][j][i] = (i < size && j < size) ? random_texel() : 32'd0;
      end
    end
  endfunction

  function automatic void queue_tile(input int eye, input int slot);
    int size;

    size = 16 >> density[eye][slot];
    for (int j = 0; j < size; j++) begin
      for (int group = 0; group < size / 4; group++) begin
        write_queue.push_back(tile_beat(eye, slot, j, group));
      end
    end
  endfunction

  // Fills one half of an eye's 64 units with a random mix of full, half and
  // quarter tiles at aligned bases, each tile written beat by beat.
  function automatic void plan_half(input int half);
    int tile_eye [$];
    int tile_slot [$];
    int first;

    first = 32 * half;
    for (int eye = 0; eye < 2; eye++) begin
      int unit;

      for (int index = touched[eye].size() - 1; index >= 0; index--) begin
        if (touched[eye][index].slot / 32 == half) begin
          touched[eye].delete(index);
        end
      end
      for (unit = first; unit < first + 32; unit++) begin
        base[eye][unit] = 1'b0;
      end
      unit = first;
      while (unit < first + 32) begin
        int pick;

        pick = random_below(10);
        tile_eye.push_back(eye);
        tile_slot.push_back(unit);
        if (unit % 16 == 0 && pick < 3) begin
          plan_tile(eye, unit, 0);
          unit += 16;
        end else if (unit % 4 == 0 && pick < 7) begin
          plan_tile(eye, unit, 1);
          unit += 4;
        end else begin
          plan_tile(eye, unit, 2);
          unit += 1;
        end
      end
    end

    // tiles of both eyes in a random order, each in raster order
    while (tile_slot.size() > 0) begin
      int index;

      index = random_below(tile_slot.size());
      queue_tile(tile_eye[index], tile_slot[index]);
      tile_eye.delete(index);
      tile_slot.delete(index);
    end

    // single rows written again with new texels
    for (int count = 0; count < 6; count++) begin
      int eye;
      int slot;
      int size;
      touch_t touch;

      eye = random_below(2);
      slot = first + random_below(32);
      while (!base[eye][slot]) begin
        slot--;
      end
      size = 16 >> density[eye][slot];
      touch.slot = slot;
      touch.row = random_below(size);
      touch.group = random_below(size / 4);
      for (int n = 0; n < 4; n++) begin
        texel[eye][slot][touch.row][4 * touch.group + n] = random_texel();
      end
      write_queue.push_back(tile_beat(eye, slot, touch.row, touch.group));
      touched[eye].push_back(touch);
    end
  endfunction

  // requests

  // A request names a ready tile of the half being read. Most land on or near
  // the tile, some anywhere in the six-bit range, and some on a rewritten row.
  function automatic bit plan_request(input int eye, output logic [35:0] request, output logic [47:0] sample);
    int slots [$];
    int slot;
    int size;
    int x0;
    int y0;
    int fx;
    int fy;
    touch_t touch;

    for (int unit = 32 * read_half; unit < 32 * read_half + 32; unit++) begin
      if (ready[eye][unit]) begin
        slots.push_back(unit);
      end
    end
    if (slots.size() == 0) begin
      return 1'b0;
    end

    slot = slots[random_below(slots.size())];
    size = 16 >> density[eye][slot];
    x0 = random_below(size + 1) - 1;
    y0 = random_below(size + 1) - 1;
    if (random_below(4) == 0) begin
      x0 = random_below(64) - 32;
      y0 = random_below(64) - 32;
    end
    if (touched[eye].size() > 0 && random_below(3) == 0) begin
      touch = touched[eye][random_below(touched[eye].size())];
      if (ready[eye][touch.slot]) begin
        slot = touch.slot;
        size = 16 >> density[eye][slot];
        x0 = 4 * touch.group + random_below(4);
        y0 = touch.row - random_below(2);
        targeted++;
      end
    end
    fx = random_below(256);
    fy = random_below(256);
    if (random_below(8) == 0) begin
      fx = random_below(2) * 255;
    end

    // Every fourth request takes the fractions, of a few tries, that bring one
    // channel closest to a rounding tie, where an error of one unit shows.
    if (random_below(4) == 0) begin
      int best;

      best = tie_distance(eye, slot, x0, y0, fx, fy);
      for (int attempt = 0; attempt < 48; attempt++) begin
        int try_x;
        int try_y;
        int distance;

        try_x = random_below(256);
        try_y = random_below(256);
        distance = tie_distance(eye, slot, x0, y0, try_x, try_y);
        if (distance < best) begin
          best = distance;
          fx = try_x;
          fy = try_y;
        end
      end
      if (best <= 1) begin
        ties++;
      end
    end

    request = {8'(fy), 8'(fx), 6'(y0), 6'(x0), 2'(density[eye][slot]), 6'(slot)};
    sample = expected_sample(eye, slot, x0, y0, fx, fy);
    return 1'b1;
  endfunction

  // recorded workload

  // The inputs of u_slice_0 in the top-level testbench's workload run, one
  // record for each change (the format is in the file's README.rst).
  localparam int TRAFFIC_DEPTH = 131072;

  logic [127:0] traffic [TRAFFIC_DEPTH];
  bit replaying = 1'b0;
  int traffic_next = 0;
  int hold_left = 0;
  int replayed_edges = 0;
  int unwritten_reads = 0;

  // the slice's banks as written through the port, by eye, row parity and word
  logic [127:0] pool_word [2][2][128];
  bit written [2][2][128];

  function automatic bit readable(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Checks that the records add up to the file's edge count and end with a zero word.
  function automatic bit load_traffic(input string path);
    int position;
    longint edges;

    if (!readable(path)) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    foreach (traffic[i]) begin
      traffic[i] = '1;
    end
    $readmemh(path, traffic);

    position = 1;
    edges = 0;
    while (position < TRAFFIC_DEPTH && traffic[position] != '1 && traffic[position][31:16] != 16'd0) begin
      edges += longint'(traffic[position][31:16]);
      position += 1 + $countones(traffic[position][15:13]);
    end
    if (traffic[0] == '1 || position >= TRAFFIC_DEPTH || traffic[position] != '0 ||
        128'(edges) != traffic[0]) begin
      fail($sformatf("%s: records of %0d edges do not match its count %0d or lack the closing zero word", path,
                     edges, traffic[0]));
      return 1'b0;
    end
    $display("%s: %0d edges in %0d words", path, edges, position + 1);
    return 1'b1;
  endfunction

  // Texel (x, y) of a tile at a slot, where the port's word address puts it.
  function automatic logic [31:0] stored_texel(input int eye, input int slot, input int size, input int x,
                                               input int y);
    logic [6:0] address;

    address = 7'(2 * slot + (y >> 1) * (size >> 2) + (x >> 2));
    if (!written[eye][y & 1][address]) begin
      unwritten_reads++;
    end
    return pool_word[eye][y & 1][address][32 * (x & 3) +: 32];
  endfunction

  function automatic logic [47:0] recorded_sample(input int eye, input logic [35:0] request);
    int slot;
    int size;
    int xa;
    int ya;
    int ex;
    int ey;
    logic [31:0] tap [4];
    longint sum [4];

    slot = int'(request[5:0]);
    size = 16 >> request[7:6];
    clamp(int'($signed(request[13:8])), int'(request[27:20]), size, xa, ex);
    clamp(int'($signed(request[19:14])), int'(request[35:28]), size, ya, ey);
    tap[0] = stored_texel(eye, slot, size, xa, ya);
    tap[1] = stored_texel(eye, slot, size, xa + 1, ya);
    tap[2] = stored_texel(eye, slot, size, xa, ya + 1);
    tap[3] = stored_texel(eye, slot, size, xa + 1, ya + 1);
    filter_sums(tap, ex, ey, sum);
    return rounded_sample(sum);
  endfunction

  function automatic logic [127:0] next_word();
    traffic_next++;
    return traffic[traffic_next - 1];
  endfunction

  // Drives the inputs of the next edge. A request is expected to see the
  // writes of earlier edges only.
  function automatic void replay_edge();
    logic [31:0] header;

    if (hold_left == 0) begin
      header = 32'(next_word());
      hold_left = int'(header[31:16]);
      {rst_n, req_valid, wr_valid, wr_eye, wr_row, wr_addr} = header[12:0];
      if (header[13]) begin
        req_data[35:0] = 36'(next_word());
      end
      if (header[14]) begin
        req_data[71:36] = 36'(next_word());
      end
      if (header[15]) begin
        wr_data = next_word();
      end
    end
    hold_left--;
    replayed_edges++;

    for (int eye = 0; eye < 2; eye++) begin
      if (req_valid[eye]) begin
        offered[eye] = recorded_sample(eye, req_data[36*eye +: 36]);
      end
    end
    if (!rst_n) begin
      foreach (written[eye, row, word]) begin
        written[eye][row][word] = 1'b0;
      end
    end else if (wr_valid) begin
      pool_word[wr_eye][wr_row][wr_addr] = wr_data;
      written[wr_eye][wr_row][wr_addr] = 1'b1;
      beats++;
    end
  endfunction

  // Replays the file from time 0 for exactly its edges, so that the run
  // lasts as long as the top-level one.
  task automatic replay_workload(input string revision);
    int low_edges;

    if (!load_traffic({"tests/slice_workload/", revision, ".hex"})) begin
      return;
    end
    foreach (written[eye, row, word]) begin
      written[eye][row][word] = 1'b0;
      pool_word[eye][row][word] = '0;
    end
    req_data = '0;
    wr_data = '0;
    traffic_next = 1;
    replaying = 1'b1;
    replay_edge();

    // outputs are judged once the reset has cleared the slice
    fork
      begin
        low_edges = 0;
        while (low_edges < 2) begin
          @(posedge clk);
          if (!rst_n) begin
            low_edges++;
          end
        end
        @(negedge clk);
        checking = 1'b1;
      end
    join_none

    while (replayed_edges < int'(traffic[0])) begin
      @(negedge clk);
      replay_edge();
    end
    @(posedge clk);
    @(negedge clk);
    if (!checking) begin
      fail("rst_n is never low for two edges in the recorded traffic");
    end

    $display("%0d edges replayed, %0d beats written, %0d samples checked", replayed_edges, beats, samples);
    if (unwritten_reads > 0) begin
      fail($sformatf("%0d taps read words that no beat has written since the reset", unwritten_reads));
    end
  endtask

  // stimulus on the falling edge

  int duty = 3;
  bit quiet = 1'b1;

  function automatic void seeded_edge();
    logic [35:0] request;
    logic [47:0] sample;
    logic [31:0] noise;

    // Requests offered while rst_n is low must never return. Nothing is
    // offered on the edge after it, when the slice may still be in reset
    // behind its port register, and no beat is written during a reset.
    quiet = !rst_n;
    rst_n = !(reset_left > 0);
    if (reset_left > 0) begin
      reset_left--;
    end

    // write port, with noise between beats
    wr_valid = 1'b0;
    noise = random_word();
    wr_eye = noise[0];
    wr_row = noise[1];
    wr_addr = noise[8:2];
    wr_data = {random_word(), random_word(), random_word(), random_word()};
    if (rst_n && !quiet && write_queue.size() > 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        wr_valid = 1'b1;
        wr_eye = write_queue[0].eye;
        wr_row = write_queue[0].row;
        wr_addr = write_queue[0].address;
        wr_data = write_queue[0].data;
        void'(write_queue.pop_front());
        beats++;
        gap_left = (random_below(4) == 0) ? random_below(4) : 0;
      end
    end

    // request port, likewise
    for (int eye = 0; eye < 2; eye++) begin
      req_valid[eye] = 1'b0;
      noise = random_word();
      req_data[36*eye +: 36] = {noise[3:0], random_word()};
      if (!quiet && random_below(4) < duty && plan_request(eye, request, sample)) begin
        req_valid[eye] = 1'b1;
        req_data[36*eye +: 36] = request;
        offered[eye] = sample;
      end
    end

    // a reset empties the pool
    if (!rst_n) begin
      write_queue.delete();
      gap_left = 0;
      foreach (ready[eye, unit]) begin
        ready[eye][unit] = 1'b0;
      end
      touched[0].delete();
      touched[1].delete();
    end
  endfunction

  always @(negedge clk) begin
    if (!replaying) begin
      seeded_edge();
    end
  end

  // A request taken on edge s returns on edge s + 7. The reset is registered at
  // the port like every other input, so rst_n low on edge r clears the slice on
  // edge r + 1, and the requests of edges r - 5 to r never return.
  logic        due_valid [2][LATENCY];
  logic [47:0] due_sample [2][LATENCY];
  logic        reset_taken = 1'b0;

  always @(posedge clk) begin
    cycle++;
    for (int eye = 0; eye < 2; eye++) begin
      if (checking) begin
        if (ret_valid[eye] !== due_valid[eye][LATENCY-1]) begin
          fail($sformatf("eye %0d: ret_valid %b on cycle %0d, expected %b", eye, ret_valid[eye], cycle,
                         due_valid[eye][LATENCY-1]));
        end else if (ret_valid[eye] && ret_data[48*eye +: 48] !== due_sample[eye][LATENCY-1]) begin
          fail($sformatf("eye %0d: sample %h on cycle %0d, expected %h", eye, ret_data[48*eye +: 48], cycle,
                         due_sample[eye][LATENCY-1]));
        end
        if (ret_valid[eye]) begin
          samples++;
        end
      end

      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        due_valid[eye][stage] = due_valid[eye][stage-1];
        due_sample[eye][stage] = due_sample[eye][stage-1];
      end
      due_valid[eye][0] = req_valid[eye];
      due_sample[eye][0] = offered[eye];
      if (reset_taken) begin
        for (int stage = 0; stage < LATENCY; stage++) begin
          due_valid[eye][stage] = 1'b0;
        end
      end
    end
    reset_taken = !rst_n;

    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog: run passed %0d cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  // run

  task automatic reset_pulse(input int cycles);
    @(posedge clk);
    reset_left = cycles;
    resets++;
    repeat (cycles + 1) @(posedge clk);
  endtask

  task automatic write_half(input int half);
    longint start;

    plan_half(half);
    start = cycle;
    while (write_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("write queue stuck");
        return;
      end
    end
  endtask

  // Each round writes one half of every eye's pool while the other half is
  // read, then swaps. A one- or two-cycle reset falls in the writes of some
  // rounds while samples are in flight.
  task automatic seeded_rounds();
    int since_reset;

    reset_left = 8;
    repeat (10) @(posedge clk);
    checking = 1'b1;

    since_reset = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      int half;

      half = 1 - read_half;
      foreach (ready[eye, unit]) begin
        if (unit / 32 == half) begin
          ready[eye][unit] = 1'b0;
        end
      end
      repeat (LATENCY + 2) @(posedge clk);

      if (since_reset >= 2 && random_below(2) == 0) begin
        fork
          write_half(half);
          begin
            repeat (8 + random_below(120)) @(posedge clk);
            reset_pulse(random_below(4) == 0 ? 2 : 1);
          end
        join
        since_reset = 0;
      end else begin
        write_half(half);
        since_reset++;
      end

      // Written tiles are sampled from a few cycles after their last beat. A
      // reset empties the pool, so only the rounds after it count.
      repeat (4) @(posedge clk);
      if (since_reset > 0) begin
        foreach (ready[eye, unit]) begin
          if (unit / 32 == half) begin
            ready[eye][unit] = base[eye][unit];
          end
        end
      end
      read_half = half;
    end
    repeat (2 * LATENCY) @(posedge clk);

    $display("%0d beats written, %0d samples checked (%0d on rewritten rows, %0d within one unit of a tie), %0d resets",
             beats, samples, targeted, ties, resets);
    if (samples < 2000 || targeted < 100 || ties < 100 || resets < 4) begin
      fail("too little traffic for the run to mean anything");
    end
  endtask

  initial begin : run
    string revision;
    string test_name;
    logic [31:0] seed;

    if (!$value$plusargs("revision=%s", revision) || (revision != "base" && revision != "final")) begin
      fail("+revision=base or +revision=final is required");
      $finish;
      forever @(posedge clk);
    end
    linearize = revision == "final";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "seeded";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
    end
    random_state = next_random(seed ^ 32'h5EED_51CE);
    duty = 2 + int'(seed % 3);

    foreach (due_valid[eye, stage]) begin
      due_valid[eye][stage] = 1'b0;
    end
    foreach (density[eye, unit]) begin
      density[eye][unit] = 2;
      base[eye][unit] = 1'b0;
    end

    case (test_name)
      "seeded": begin
        $display("pool_slice bench: %s revision, seed %0d, clk period %.3f ns", revision, seed, period_ns);
        seeded_rounds();
      end
      "workload": begin
        $display("pool_slice bench: %s revision, workload, clk period %.3f ns", revision, period_ns);
        replay_workload(revision);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
