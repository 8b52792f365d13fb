// Render back-end model: replays a case's tile stream with its gaps
`timescale 1ns/1ps
module tile_driver
  import perentie_tb_pkg::*;
(
  input  logic         clk,
  output logic         tile_tvalid,
  input  logic         tile_tready,
  output logic [127:0] tile_tdata,
  output logic [23:0]  tile_tuser,
  output logic         tile_tlast
);

  logic [159:0] beats [STREAM_DEPTH];
  int count = 0;
  int limit = 0;
  int index = 0;
  int accepted = 0;
  int later_frame_beats = 0;
  longint cycle = 0;
  longint last_accept_cycle = 0;

  int idle_left = 0;
  bit gap_loaded = 1'b0;
  bit taken = 1'b0;
  logic [31:0] noise = 32'h1F0E_5A33;

  function automatic logic [159:0] sentinel();
    return '1;
  endfunction

  // A new case starts from its first beat with nothing offered.
  task automatic restart();
    limit = 0;
    index = 0;
    accepted = 0;
    later_frame_beats = 0;
    idle_left = 0;
    gap_loaded = 1'b0;
    taken = 1'b0;
    tile_tvalid = 1'b0;
  endtask

  task automatic load(input string path, input int expected_count);
    restart();
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      beats[i] = sentinel();
    end
    $readmemh(path, beats);
    count = expected_count;
    if (expected_count < 0 || expected_count >= STREAM_DEPTH) begin
      fail($sformatf("%s: %0d beats do not fit the driver's %0d", path, expected_count, STREAM_DEPTH));
    end else begin
      if (expected_count > 0 && beats[expected_count - 1] == sentinel()) begin
        fail($sformatf("%s holds fewer beats than meta's %0d", path, expected_count));
      end
      if (beats[expected_count] != sentinel()) begin
        fail($sformatf("%s holds more beats than meta's %0d", path, expected_count));
      end
    end
  endtask

  // A stream built by the bench is appended to an empty one.
  task automatic clear();
    restart();
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      beats[i] = sentinel();
    end
    count = 0;
  endtask

  // Appended beats follow the case's own, for example a FRAME after an error run.
  task automatic append(input logic [159:0] beat);
    beats[count] = beat;
    count++;
  endtask

  function automatic bit mid_tile(input int position);
    return beats[position][129:128] == KIND_TILE && !beats[position][130] && !beats[position][152];
  endfunction

  function automatic bit tile_start(input int position);
    return beats[position][129:128] == KIND_TILE && beats[position][130];
  endfunction

  function automatic bit frame_start(input int position);
    return beats[position][129:128] == KIND_FRAME && beats[position][130];
  endfunction

  function automatic bit done();
    return accepted >= count;
  endfunction

  // handshake
  always @(posedge clk) begin
    cycle++;
    if (tile_tvalid && tile_tready) begin
      taken = 1'b1;
      accepted++;
      last_accept_cycle = cycle;
      if (tile_tuser[1:0] == KIND_FRAME && !tile_tuser[2]) begin
        later_frame_beats++;
      end
    end
  end

  // Beats are offered at the falling edge. Between beats the payload carries
  // noise, so that the ingress is seen to look only at valid beats.
  always @(negedge clk) begin
    noise = next_random(noise);
    if (taken) begin
      taken = 1'b0;
      index++;
      gap_loaded = 1'b0;
      tile_tvalid = 1'b0;
    end

    if (!tile_tvalid && index < limit && index < count) begin
      if (!gap_loaded) begin
        idle_left = int'(beats[index][159:153]);
        gap_loaded = 1'b1;
      end
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        tile_tvalid = 1'b1;
        tile_tdata = beats[index][127:0];
        tile_tuser = beats[index][151:128];
        tile_tlast = beats[index][152];
      end
    end

    if (!tile_tvalid) begin
      tile_tdata = {4{noise}};
      tile_tuser = noise[23:0];
      tile_tlast = noise[24];
    end
  end

  initial begin
    tile_tvalid = 1'b0;
    tile_tdata = '0;
    tile_tuser = '0;
    tile_tlast = 1'b0;
  end

endmodule
