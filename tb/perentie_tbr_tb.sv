// Top-level testbench of perentie_tbr
`timescale 1ns/1ps
module perentie_tbr_tb;
  import perentie_tb_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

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
  logic [15:0]  scan_out;

  perentie_tbr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .tile_tvalid   (tile_tvalid),
    .tile_tready   (tile_tready),
    .tile_tdata    (tile_tdata),
    .tile_tuser    (tile_tuser),
    .tile_tlast    (tile_tlast),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tdata     (pix_tdata),
    .pix_tuser     (pix_tuser),
    .pix_tlast     (pix_tlast),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  tile_driver u_tiles (
    .clk        (clk),
    .tile_tvalid(tile_tvalid),
    .tile_tready(tile_tready),
    .tile_tdata (tile_tdata),
    .tile_tuser (tile_tuser),
    .tile_tlast (tile_tlast)
  );

  pixel_checker u_pixels (
    .clk       (clk),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata (pix_tdata),
    .pix_tuser (pix_tuser),
    .pix_tlast (pix_tlast)
  );

  ring_agent u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  port_checks u_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_tvalid   (tile_tvalid),
    .tile_tready   (tile_tready),
    .tile_tdata    (tile_tdata),
    .tile_tuser    (tile_tuser),
    .tile_tlast    (tile_tlast),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tdata     (pix_tdata),
    .pix_tuser     (pix_tuser),
    .pix_tlast     (pix_tlast),
    .ring_in_valid (ring_in_valid),
    .ring_out_valid(ring_out_valid)
  );

  // clocks
  real period_ns = 0.925;
  real clock_ns = 0.925;

  // clock_ns is the period in use, which a test may lengthen for a while
  initial begin : core_clock
    int period_ps;
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    clock_ns = period_ns;
    forever begin
      period_ps = $rtoi(clock_ns * 1000.0 + 0.5);
      high_ps = period_ps / 2;
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against clk.
  initial begin : ring_clock
    #3.37;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // run state
  string test_name = "workload";
  logic [31:0] seed = 32'd1;
  logic [31:0] meta [META_WORDS];
  logic [23:0] config_writes [CONFIG_DEPTH];
  logic [47:0] stream_writes [CONFIG_DEPTH];
  int revision = 0;
  int lanes = 0;

  // helpers

  task automatic give_up(input string message);
    fail(message);
    finish_run();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", u_checks.cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    end
    $finish;
    // the caller must not go on, and $finish stops the run at the next wait
    forever @(posedge clk);
  endtask

  task automatic clock_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic between_edges();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  function automatic logic [15:0] register_mask(input logic [7:0] address);
    case (address)
      REG_SRC_WIDTH, REG_SRC_HEIGHT: return 16'h0FFF;
      REG_DST_TILES_X, REG_DST_TILES_Y: return 16'h00FF;
      default: return 16'hFFFF;
    endcase
  endfunction

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    int status;

    u_ring.access(RING_READ, address, 16'h0000, 1'b0, status, value);
    if (status != STATUS_OK) begin
      fail($sformatf("read of register %h answered %s", address, status_name(status)));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    int status;

    u_ring.write(address, value, 1'b0, status);
    if (status != STATUS_OK) begin
      fail($sformatf("write of %h to register %h answered %s", value, address, status_name(status)));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask,
                                 input string what);
    logic [15:0] got;

    read_register(address, got);
    if (((got ^ value) & mask) != 16'd0) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, got, value, mask));
    end
  endtask

  // access with retries while the ring domain still sees the core reset
  task automatic read_when_ready(input logic [7:0] address, output logic [15:0] value);
    int status;

    for (int attempt = 0; attempt < 6; attempt++) begin
      u_ring.access(RING_READ, address, 16'h0000, 1'b0, status, value);
      if (status == STATUS_OK) begin
        return;
      end
      if (status != STATUS_NOT_READY) begin
        fail($sformatf("read of register %h answered %s", address, status_name(status)));
        return;
      end
    end
    fail($sformatf("read of register %h still NOT_READY after six tries", address));
  endtask

  task automatic wait_cycles_for(input string what, input longint limit, ref int counter, input int target);
    longint start;

    start = u_checks.cycle;
    while (counter < target) begin
      @(negedge clk);
      if (u_checks.cycle - start > limit) begin
        give_up($sformatf("timed out after %0d cycles waiting for %s (%0d of %0d)", limit, what, counter,
                          target));
      end
    end
  endtask

  task automatic wait_stream_done(input longint limit);
    longint start;

    start = u_checks.cycle;
    while (!u_tiles.done()) begin
      @(negedge clk);
      if (u_checks.cycle - start > limit) begin
        give_up($sformatf("tile stream stuck at beat %0d of %0d", u_tiles.accepted, u_tiles.count));
      end
    end
  endtask

  // bring-up

  task automatic bring_up();
    logic [15:0] id;

    // Both resets fall after time 0, so that the synchronizers see an edge
    // whatever state the flops start in.
    #0.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clock_cycles(24);
    rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.wait_cycles(8);

    read_register(REG_ID, id);
    if (id[15:8] != ID_PART) begin
      fail($sformatf("ID bits 15:8 read %h, expected %h", id[15:8], ID_PART));
    end
    lanes = int'(id[7:4]);
    revision = int'(id[3:0]);
    if (lanes < 2 || lanes > 4) begin
      fail($sformatf("ID gives BLEND_LANES %0d, outside 2 to 4", lanes));
    end
    if (revision > 1) begin
      give_up($sformatf("ID gives revision %0d, neither base (0) nor final (1)", revision));
    end
    if (revision == 0) begin
      $display("ID %h: BLEND_LANES %0d, base revision", id, lanes);
    end else begin
      $display("ID %h: BLEND_LANES %0d, final revision", id, lanes);
    end
  endtask

  // cases

  function automatic bit readable(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string pixels;

    folder = {"tests/cases/", name, "/"};
    if (revision == 0) begin
      pixels = {folder, "expect_base.hex"};
    end else begin
      pixels = {folder, "expect_final.hex"};
    end
    foreach (meta[i]) begin
      meta[i] = '1;
    end
    if (!readable({folder, "meta.hex"}) || !readable({folder, "stream.hex"}) || !readable(pixels)) begin
      give_up($sformatf("case %s is missing meta.hex, stream.hex or %s", name, pixels));
    end
    $readmemh({folder, "meta.hex"}, meta);

    foreach (config_writes[i]) begin
      config_writes[i] = '1;
    end
    if (meta[META_WRITES] > CONFIG_DEPTH) begin
      give_up($sformatf("case %s: %0d config writes, the bench holds %0d", name, meta[META_WRITES],
                        CONFIG_DEPTH));
    end else if (meta[META_WRITES] > 0) begin
      if (!readable({folder, "config.hex"})) begin
        give_up($sformatf("case %s has no config.hex", name));
      end
      $readmemh({folder, "config.hex"}, config_writes);
      if (config_writes[meta[META_WRITES] - 1] == '1 ||
          (meta[META_WRITES] < CONFIG_DEPTH && config_writes[meta[META_WRITES]] != '1)) begin
        fail($sformatf("case %s: config.hex does not hold %0d writes", name, meta[META_WRITES]));
      end
    end

    // writes tied to the stream
    foreach (stream_writes[i]) begin
      stream_writes[i] = '1;
    end
    if (meta[META_STREAM_WRITES] > CONFIG_DEPTH) begin
      give_up($sformatf("case %s: %0d stream writes, the bench holds %0d", name, meta[META_STREAM_WRITES],
                        CONFIG_DEPTH));
    end else if (meta[META_STREAM_WRITES] > 0) begin
      if (!readable({folder, "stream_writes.hex"})) begin
        give_up($sformatf("case %s has no stream_writes.hex", name));
      end
      $readmemh({folder, "stream_writes.hex"}, stream_writes);
      if (stream_writes[meta[META_STREAM_WRITES] - 1] == '1 ||
          (meta[META_STREAM_WRITES] < CONFIG_DEPTH && stream_writes[meta[META_STREAM_WRITES]] != '1)) begin
        fail($sformatf("case %s: stream_writes.hex does not hold %0d writes", name, meta[META_STREAM_WRITES]));
      end
    end

    u_tiles.load({folder, "stream.hex"}, int'(meta[META_BEATS]));
    u_pixels.load(pixels, int'(meta[META_PIXELS]));

    // the last frame's first beat and first pixel
    if (meta[META_FRAMES] > 0) begin
      if (meta[META_LAST_FRAME_BEAT] >= meta[META_BEATS] ||
          !u_tiles.frame_start(int'(meta[META_LAST_FRAME_BEAT]))) begin
        fail($sformatf("case %s: stream beat %0d is not a FRAME", name, meta[META_LAST_FRAME_BEAT]));
      end
      if (meta[META_PIXELS] > 0 && (meta[META_LAST_FRAME_PIXEL] >= meta[META_PIXELS] ||
                                   !u_pixels.expected[meta[META_LAST_FRAME_PIXEL]][65])) begin
        fail($sformatf("case %s: expected pixel %0d does not start a frame", name,
                       meta[META_LAST_FRAME_PIXEL]));
      end
    end
    $display("case %s: %0d beats, %0d pixels, %0d config writes, %0d stream writes, %0d frames, STATUS %h",
             name, meta[META_BEATS], meta[META_PIXELS], meta[META_WRITES], meta[META_STREAM_WRITES],
             meta[META_FRAMES], meta[META_STATUS]);
  endtask

  task automatic write_config();
    logic [7:0] address;
    logic [15:0] value;

    for (int i = 0; i < int'(meta[META_WRITES]); i++) begin
      {address, value} = config_writes[i];
      write_register(address, value);
    end
    for (int i = 0; i < int'(meta[META_WRITES]); i++) begin
      {address, value} = config_writes[i];
      expect_register(address, value, register_mask(address), "configuration");
    end
  endtask

  // the value that the case's configuration writes give a register
  function automatic logic [15:0] configured(input logic [7:0] address);
    logic [15:0] value;

    value = 16'hFFFF;
    for (int i = 0; i < int'(meta[META_WRITES]); i++) begin
      if (config_writes[i][23:16] == address) begin
        value = config_writes[i][15:0];
      end
    end
    return value;
  endfunction

  // Each write waits until exactly the given number of tile beats has been
  // transferred, with the back-end holding back the next beat until it is answered.
  task automatic play_stream_writes();
    logic [23:0] count;
    logic [7:0] address;
    logic [15:0] value;

    for (int i = 0; i < int'(meta[META_STREAM_WRITES]); i++) begin
      {count, address, value} = stream_writes[i];
      u_tiles.limit = int'(count);
      wait_cycles_for($sformatf("stream beat %0d before a register write", count), 200000, u_tiles.accepted,
                      int'(count));
      write_register(address, value);
      if (u_tiles.accepted != int'(count)) begin
        fail($sformatf("%0d beats transferred during the write of register %h, expected %0d", u_tiles.accepted,
                       address, count));
      end
    end
    u_tiles.limit = u_tiles.count;
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(REG_STATUS, STATUS_WAITING_FRAME, 16'hFFFF, what);
    expect_register(REG_SRC_WIDTH, SRC_SIZE_RESET, 16'hFFFF, what);
    expect_register(REG_SRC_HEIGHT, SRC_SIZE_RESET, 16'hFFFF, what);
    expect_register(REG_DST_TILES_X, DST_TILES_RESET, 16'hFFFF, what);
    expect_register(REG_DST_TILES_Y, DST_TILES_RESET, 16'hFFFF, what);
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, what);
    expect_register(REG_SCRATCH, 16'h0000, 16'hFFFF, what);
  endtask

  // A frame's first pixels show that the walker is inside it.
  task automatic check_walker_busy();
    expect_register(REG_STATUS, STATUS_WALKER_BUSY, 16'hFFFF, "STATUS while pixels flow");
  endtask

  task automatic finish_frames(input logic [15:0] frames_expected);
    int final_pixel;

    final_pixel = int'(meta[META_PIXELS]);
    wait_cycles_for("the last pixel", 8 * longint'(final_pixel) + 20000, u_pixels.next, final_pixel);
    wait_stream_done(5000);
    clock_cycles(300);
    expect_register(REG_STATUS, meta[META_STATUS][15:0] & STATUS_ERRORS, 16'hFFFF, "STATUS at the end");
    expect_register(REG_FRAME_COUNT, frames_expected, 16'hFFFF, "FRAME_COUNT at the end");
  endtask

  // Runs a case from reset to its last pixel.
  task automatic run_case(input string name, input int pattern, input int period);
    int half;

    bring_up();
    load_case(name);
    write_config();
    expect_register(REG_STATUS, STATUS_WAITING_FRAME, 16'hFFFF, "STATUS before the first beat");
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT before the first beat");
    u_pixels.set_pattern(pattern, period, seed);
    u_tiles.limit = u_tiles.count;

    wait_cycles_for("the first pixel", 200000, u_pixels.received, 1);
    check_walker_busy();

    if (name == "stalls") begin
      // one stall longer than the deadlock interval, which must not count as a deadlock
      half = int'(meta[META_PIXELS]) / 2;
      wait_cycles_for("half the pixels", 8 * longint'(half) + 20000, u_pixels.next, half);
      u_pixels.hold(1500);
    end

    if (name == "frames") begin
      if (meta[META_PIXELS] - meta[META_LAST_FRAME_PIXEL] >= 512) begin
        wait_cycles_for("the first frame's pixels", 8 * longint'(meta[META_PIXELS]) + 20000, u_pixels.next,
                        int'(meta[META_LAST_FRAME_PIXEL]));
        expect_register(REG_FRAME_COUNT, 16'(meta[META_FRAMES] - 1), 16'hFFFF,
                        "FRAME_COUNT after all but the last frame");
      end else begin
        note("last frame too short to read FRAME_COUNT between frames");
      end

      // The walker has taken the last frame's configuration, so a change now
      // belongs to a later frame and must not show.
      wait_cycles_for("the last frame's first pixel", 200000, u_pixels.next,
                      int'(meta[META_LAST_FRAME_PIXEL]) + 1);
      write_register(REG_SRC_WIDTH, 16'd16);
      write_register(REG_SRC_HEIGHT, 16'd16);
      write_register(REG_DST_TILES_X, 16'd1);
      write_register(REG_DST_TILES_Y, 16'd1);
    end

    finish_frames(meta[META_FRAMES][15:0]);
  endtask

  // further case folders

  // A core reset between cases, from which the next case starts clean.
  task automatic clean_reset();
    logic [15:0] status_value;

    @(negedge clk);
    rst_n = 1'b0;
    u_checks.error_seen = 1'b0;
    u_tiles.restart();
    clock_cycles(20);
    rst_n = 1'b1;
    clock_cycles(4);
    read_when_ready(REG_STATUS, status_value);
    if (status_value != STATUS_WAITING_FRAME) begin
      fail($sformatf("STATUS reads %h after a clean rst_n, expected %h", status_value, STATUS_WAITING_FRAME));
    end
  endtask

  task automatic play_case(input string name, input int stall = 0, input int paced_tile = 0);
    clean_reset();
    load_case(name);
    play_loaded(name, stall, paced_tile);
  endtask

  // A display tile whose pixels each sample one tile, published well before, must
  // follow the last pixel of the tile before in the next 256 cycles. A descriptor
  // window placed on the wrong tiles shows only here, in lost cycles.
  task automatic check_paced_tile(input int tile);
    int first;
    longint handover;

    first = 256 * tile;
    if (u_pixels.next >= first) begin
      fail($sformatf("display tile %0d started before the bench could time it", tile));
      return;
    end
    wait_cycles_for($sformatf("the last pixel before display tile %0d", tile), 200000, u_pixels.next, first);
    handover = u_pixels.last_cycle;
    wait_cycles_for($sformatf("the last pixel of display tile %0d", tile), 20000, u_pixels.next, first + 256);
    $display("display tile %0d: 256 pixels in %0d cycles after the tile before", tile,
             u_pixels.last_cycle - handover);
    if (u_pixels.last_cycle - handover != 256) begin
      fail($sformatf("display tile %0d took %0d cycles after the last pixel of the tile before, expected 256",
                     tile, u_pixels.last_cycle - handover));
    end
  endtask

  task automatic play_loaded(input string name, input int stall, input int paced_tile = 0);
    int stall_pixel;

    write_config();
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT before the first beat");
    u_pixels.set_pattern(READY_ALWAYS, 0, seed);
    u_tiles.limit = u_tiles.count;

    if ((meta[META_STATUS][15:0] & STATUS_ERRORS) != 16'h0000) begin
      check_stream_error(name);
      return;
    end

    wait_cycles_for("the first pixel", 200000, u_pixels.received, 1);
    check_walker_busy();

    // The output stops in the first frame's last display tile while the
    // stream runs into the next frame. That must not count as a deadlock.
    if (stall > 0) begin
      stall_pixel = int'(meta[META_LAST_FRAME_PIXEL]) - 240;
      wait_cycles_for("the first frame's last display tile", 200000, u_pixels.next, stall_pixel);
      u_pixels.hold(stall);
      clock_cycles(2);
      stall_pixel = u_pixels.next;
      clock_cycles(stall - 20);
      if (u_tiles.accepted <= int'(meta[META_LAST_FRAME_BEAT])) begin
        fail($sformatf("stream still at beat %0d after the stall, short of the next FRAME at %0d",
                       u_tiles.accepted, meta[META_LAST_FRAME_BEAT]));
      end
      if (u_pixels.next != stall_pixel) begin
        fail($sformatf("pixels moved during the stall (%0d, expected %0d)", u_pixels.next, stall_pixel));
      end
    end

    if (paced_tile > 0) begin
      check_paced_tile(paced_tile);
    end

    finish_frames(meta[META_FRAMES][15:0]);
  endtask

  // Blend case built by the bench

  // The bench builds frames of one display tile over a 32 x 32 source, so that each
  // eye has four source tiles that meet in the middle of the source. The mesh of
  // each frame puts that meeting point inside the display tile with a random step,
  // so the x and y weights sweep the range up to 128, and often land on 128
  // exactly. Alpha texels lie near the levels where the top two bits of the
  // rounded alpha change, the only place where alpha shows at the ports. The
  // expected pixels follow the resolve arithmetic of the specification.
  localparam int BLEND_FRAMES = 48;
  localparam int BLEND_SOURCE = 32;
  localparam int BLEND_TILES = (BLEND_SOURCE + 15) >> 4;

  logic [31:0] blend_state;
  logic [31:0] blend_texel [2][BLEND_TILES][BLEND_TILES][16][16];
  int          blend_density [2][BLEND_TILES][BLEND_TILES];
  int          vertex_x [2][2][2];
  int          vertex_y [2][2][2];
  int          blend_x_full;
  int          blend_y_lerp_full;
  int          blend_y_only_full;
  int          blend_alpha_close;

  function automatic int blend_below(input int limit);
    blend_state = next_random(blend_state);
    return int'(blend_state[30:0] % 31'(limit));
  endfunction

  function automatic int widen_channel(input logic [7:0] code, input bit linear);
    int knot [9] = '{0, 64, 224, 480, 864, 1408, 2176, 3072, 4128};
    int segment;
    int value;

    if (!linear) begin
      return int'({code, code[7:4]});
    end
    segment = int'(code) >> 5;
    value = knot[segment] + (((knot[segment + 1] - knot[segment]) * (int'(code) & 31)) >> 5);
    return (value > 4095) ? 4095 : value;
  endfunction

  function automatic int encode_channel(input int value);
    int knot [10] = '{0, 82, 113, 155, 212, 290, 398, 545, 747, 1042};
    int position;
    int segment;
    int mantissa;
    int result;

    if (value < 16) begin
      segment = 0;
      mantissa = value;
    end else begin
      position = 11;
      while (((value >> position) & 1) == 0) begin
        position--;
      end
      segment = position - 3;
      mantissa = (value >> (position - 4)) & 15;
    end
    result = knot[segment] + (((knot[segment + 1] - knot[segment]) * mantissa) >> 4);
    return (result > 1023) ? 1023 : result;
  endfunction

  function automatic int round_ten(input int value);
    int result;

    result = (value + 2) >> 2;
    return (result > 1023) ? 1023 : result;
  endfunction

  // tap and weight of one axis, clamped into a tile of the given width
  function automatic void tap_clamp(input int coordinate, input int fraction, input int width, output int first,
                                    output int weight);
    if (coordinate < 0) begin
      first = 0;
      weight = 0;
    end else if (coordinate >= width - 1) begin
      first = width - 2;
      weight = 256;
    end else begin
      first = coordinate;
      weight = fraction;
    end
  endfunction

  // sample of one tile at a source position, four 12-bit channels
  function automatic void tile_sample(input int eye, input int tile_x, input int tile_y, input int source_x,
                                      input int source_y, output int value [4]);
    int density;
    int width;
    int texel_u;
    int texel_v;
    int column;
    int row;
    int weight_u;
    int weight_v;
    logic [31:0] tap [4];
    longint sum;

    density = blend_density[eye][tile_y][tile_x];
    width = 16 >> density;
    texel_u = ((source_x - 4096 * tile_x) >>> density) - 128;
    texel_v = ((source_y - 4096 * tile_y) >>> density) - 128;
    // six-bit two's complement in the request
    tap_clamp(((((texel_u >>> 8) + 32) & 63) - 32), texel_u & 255, width, column, weight_u);
    tap_clamp(((((texel_v >>> 8) + 32) & 63) - 32), texel_v & 255, width, row, weight_v);
    tap[0] = blend_texel[eye][tile_y][tile_x][row][column];
    tap[1] = blend_texel[eye][tile_y][tile_x][row][column + 1];
    tap[2] = blend_texel[eye][tile_y][tile_x][row + 1][column];
    tap[3] = blend_texel[eye][tile_y][tile_x][row + 1][column + 1];
    for (int channel = 0; channel < 4; channel++) begin
      bit linear;

      linear = (revision == 1) && (channel < 3);
      sum = longint'(widen_channel(tap[0][8*channel +: 8], linear)) * (256 - weight_u) * (256 - weight_v)
          + longint'(widen_channel(tap[1][8*channel +: 8], linear)) * weight_u * (256 - weight_v)
          + longint'(widen_channel(tap[2][8*channel +: 8], linear)) * (256 - weight_u) * weight_v
          + longint'(widen_channel(tap[3][8*channel +: 8], linear)) * weight_u * weight_v;
      value[channel] = int'((sum + longint'(32768)) >>> 16);
    end
  endfunction

  // edge weight toward the neighbour of one axis, 0 when there is none
  function automatic void edge_weight(input int position, input int home_density, input int size,
                                      output int home, output int neighbour, output int weight);
    int offset;
    int distance;

    home = position >> 12;
    offset = position & 4095;
    if (offset < 2048) begin
      neighbour = home - 1;
      distance = offset;
    end else begin
      neighbour = home + 1;
      distance = 4096 - offset;
    end
    weight = 128 - (distance >> home_density);
    if (weight < 0 || neighbour < 0 || neighbour >= ((size + 15) >> 4)) begin
      weight = 0;
    end
  endfunction

  function automatic bit samples_differ(input int first [4], input int second [4]);
    for (int channel = 0; channel < 4; channel++) begin
      if (first[channel] != second[channel]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int source_position(input int corner [2][2], input int a, input int b, input int size);
    int position;

    position = (corner[0][0] * (32 - a) * (32 - b) + corner[1][0] * a * (32 - b) + corner[0][1] * (32 - a) * b
                + corner[1][1] * a * b) >> 6;
    if (position < 128) begin
      position = 128;
    end
    if (position > 256 * size - 128) begin
      position = 256 * size - 128;
    end
    return position;
  endfunction

  // one eye's 32 bits of pixel (i, j), with the counts of what it reaches
  function automatic logic [31:0] blend_pixel(input int eye, input int i, input int j);
    int corner_x [2][2];
    int corner_y [2][2];
    int source_x;
    int source_y;
    int home_x;
    int home_y;
    int other_x;
    int other_y;
    int weight_x;
    int weight_y;
    int density;
    int tile_x [4];
    int tile_y [4];
    longint weight [4];
    int value [4][4];
    longint sum;
    longint margin;
    int channel_value [4];
    logic [31:0] word;

    for (int column = 0; column < 2; column++) begin
      for (int row = 0; row < 2; row++) begin
        corner_x[column][row] = vertex_x[eye][row][column];
        corner_y[column][row] = vertex_y[eye][row][column];
      end
    end
    source_x = source_position(corner_x, 2 * i + 1, 2 * j + 1, BLEND_SOURCE);
    source_y = source_position(corner_y, 2 * i + 1, 2 * j + 1, BLEND_SOURCE);
    density = blend_density[eye][source_y >> 12][source_x >> 12];
    edge_weight(source_x, density, BLEND_SOURCE, home_x, other_x, weight_x);
    edge_weight(source_y, density, BLEND_SOURCE, home_y, other_y, weight_y);

    tile_x = '{home_x, other_x, home_x, other_x};
    tile_y = '{home_y, home_y, other_y, other_y};
    weight[0] = longint'(256 - weight_x) * (256 - weight_y);
    weight[1] = longint'(weight_x) * (256 - weight_y);
    weight[2] = longint'(256 - weight_x) * weight_y;
    weight[3] = longint'(weight_x) * weight_y;
    for (int tile = 0; tile < 4; tile++) begin
      if (weight[tile] != 0) begin
        tile_sample(eye, tile_x[tile], tile_y[tile], source_x, source_y, value[tile]);
      end else begin
        value[tile] = '{0, 0, 0, 0};
      end
    end

    if (weight_x == 128 && samples_differ(value[0], value[1])) begin
      blend_x_full++;
    end
    if (weight_y == 128 && weight_x > 0 && (samples_differ(value[0], value[2]) || samples_differ(value[1], value[3]))) begin
      blend_y_lerp_full++;
    end
    if (weight_y == 128 && weight_x == 0 && samples_differ(value[0], value[2])) begin
      blend_y_only_full++;
    end

    for (int channel = 0; channel < 4; channel++) begin
      sum = longint'(32768);
      for (int tile = 0; tile < 4; tile++) begin
        sum += longint'(value[tile][channel]) * weight[tile];
      end
      channel_value[channel] = int'(sum >>> 16);
    end

    // alpha shows only as its top two bits, which change at 1022, 2046 and 3070
    for (int level = 1022; level <= 3070; level += 1024) begin
      margin = sum - 65536 * longint'(level);
      if (margin < 0) begin
        margin = -margin;
      end
      if (margin < 1024) begin
        blend_alpha_close++;
      end
    end

    if (revision == 1) begin
      word[9:0] = 10'(encode_channel(channel_value[0]));
      word[19:10] = 10'(encode_channel(channel_value[1]));
      word[29:20] = 10'(encode_channel(channel_value[2]));
    end else begin
      word[9:0] = 10'(round_ten(channel_value[0]));
      word[19:10] = 10'(round_ten(channel_value[1]));
      word[29:20] = 10'(round_ten(channel_value[2]));
    end
    word[31:30] = 2'(round_ten(channel_value[3]) >> 8);
    return word;
  endfunction

  // One axis of a frame's mesh: the start, the step of the source position from one
  // display pixel to the next, and a shear along the other axis, all in 1/16 pixel.
  // The start puts the middle of the source at a random pixel, mostly inside the tile.
  task automatic plan_axis(output int start, output int step, output int shear);
    int middle;

    step = 6 + blend_below(35);
    if (blend_below(4) == 0) begin
      step = -step;
    end
    middle = 2 * blend_below(16) + 1;
    if (blend_below(4) == 0) begin
      // edge past the tile, for pixels with no neighbour on this axis
      middle += 2 * (12 + blend_below(8));
    end
    start = (256 * BLEND_SOURCE - step * middle) / 32 + blend_below(3) - 1;
    shear = (blend_below(3) == 0) ? blend_below(13) - 6 : 0;
  endtask

  // alpha codes on both sides of one level where the top two bits change
  function automatic logic [7:0] alpha_code(input int level);
    logic [7:0] below [3] = '{8'h3F, 8'h7F, 8'hBF};

    if (level > 2) begin
      blend_state = next_random(blend_state);
      return blend_state[31:24];
    end
    return below[level] + 8'(blend_below(2));
  endfunction

  task automatic blend_beat(input logic [1:0] kind, input bit first, input bit last, input int eye, input int x,
                            input int y, input int density, input logic [127:0] data);
    logic [23:0] user;
    logic [6:0] gap;

    user = {2'b00, 2'(density), 8'(y), 8'(x), 1'(eye), first, kind};
    gap = (blend_below(4) == 0) ? 7'(blend_below(4)) : 7'd0;
    u_tiles.append({gap, last, user, data});
  endtask

  task automatic blend_frame();
    int start;
    int step;
    int shear;
    int level;
    int width;
    int beats;
    logic [127:0] data;

    // tiles and texels
    for (int eye = 0; eye < 2; eye++) begin
      level = blend_below(4);
      for (int tile_y = 0; tile_y < BLEND_TILES; tile_y++) begin
        for (int tile_x = 0; tile_x < BLEND_TILES; tile_x++) begin
          blend_density[eye][tile_y][tile_x] = blend_below(3);
          for (int row = 0; row < 16; row++) begin
            for (int column = 0; column < 16; column++) begin
              blend_state = next_random(blend_state);
              blend_texel[eye][tile_y][tile_x][row][column] = {alpha_code(level), blend_state[23:0]};
            end
          end
        end
      end

      // corners
      plan_axis(start, step, shear);
      vertex_x[eye][0][0] = start;
      vertex_x[eye][0][1] = start + step;
      vertex_x[eye][1][0] = start + shear;
      vertex_x[eye][1][1] = start + step + shear;
      plan_axis(start, step, shear);
      vertex_y[eye][0][0] = start;
      vertex_y[eye][1][0] = start + step;
      vertex_y[eye][0][1] = start + shear;
      vertex_y[eye][1][1] = start + step + shear;
    end

    // FRAME, the TILEs, their RETIREs, then vertex rows 0 and 1
    blend_beat(KIND_FRAME, 1'b1, 1'b1, 0, 0, 0, 0, '0);
    for (int eye = 0; eye < 2; eye++) begin
      for (int tile_y = 0; tile_y < BLEND_TILES; tile_y++) begin
        for (int tile_x = 0; tile_x < BLEND_TILES; tile_x++) begin
          width = 16 >> blend_density[eye][tile_y][tile_x];
          beats = width * width / 4;
          for (int beat = 0; beat < beats; beat++) begin
            for (int n = 0; n < 4; n++) begin
              data[32*n +: 32] = blend_texel[eye][tile_y][tile_x][beat / (width / 4)][4 * (beat % (width / 4)) + n];
            end
            blend_beat(KIND_TILE, beat == 0, beat == beats - 1, eye, tile_x, tile_y,
                       blend_density[eye][tile_y][tile_x], data);
          end
        end
      end
    end
    for (int eye = 0; eye < 2; eye++) begin
      data = '0;
      for (int tile = 0; tile < 4; tile++) begin
        data[32*tile +: 32] = {1'b1, 14'd0, 1'(eye), 8'(tile / 2), 8'(tile % 2)};
      end
      blend_beat(KIND_RETIRE, 1'b1, 1'b1, 0, 0, 0, 0, data);
    end
    for (int row = 0; row < 2; row++) begin
      for (int eye = 0; eye < 2; eye++) begin
        data = '0;
        for (int column = 0; column < 2; column++) begin
          data[32*column +: 32] = {16'(vertex_y[eye][row][column]), 16'(vertex_x[eye][row][column])};
        end
        blend_beat(KIND_MESH, 1'b1, 1'b1, eye, 0, row, 0, data);
      end
    end

    // the frame's 256 pixels
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        u_pixels.append({6'd0, i == 0 && j == 0, i == 15 && j == 15, blend_pixel(1, i, j), blend_pixel(0, i, j)});
      end
    end
  endtask

  task automatic make_blend_case();
    blend_state = next_random(seed ^ 32'h5EED_B1E0);
    blend_x_full = 0;
    blend_y_lerp_full = 0;
    blend_y_only_full = 0;
    blend_alpha_close = 0;
    u_tiles.clear();
    u_pixels.clear();
    foreach (meta[i]) begin
      meta[i] = '0;
    end
    for (int frame = 0; frame < BLEND_FRAMES; frame++) begin
      meta[META_LAST_FRAME_BEAT] = u_tiles.count;
      meta[META_LAST_FRAME_PIXEL] = u_pixels.total;
      blend_frame();
    end
    meta[META_BEATS] = u_tiles.count;
    meta[META_PIXELS] = u_pixels.total;
    meta[META_FRAMES] = BLEND_FRAMES;
    meta[META_WRITES] = 4;
    config_writes[0] = {REG_SRC_WIDTH, 16'(BLEND_SOURCE)};
    config_writes[1] = {REG_SRC_HEIGHT, 16'(BLEND_SOURCE)};
    config_writes[2] = {REG_DST_TILES_X, 16'd1};
    config_writes[3] = {REG_DST_TILES_Y, 16'd1};
    $display("case blend: %0d beats, %0d pixels, %0d frames", meta[META_BEATS], meta[META_PIXELS], BLEND_FRAMES);
    $display("case blend: weight 128 on x %0d, on y %0d after x and %0d alone, %0d alpha sums within 1/64 of a level",
             blend_x_full, blend_y_lerp_full, blend_y_only_full, blend_alpha_close);
    if (blend_x_full < 100 || blend_y_lerp_full < 80 || blend_y_only_full < 5 || blend_alpha_close < 15) begin
      fail("case blend reaches too few weights of 128 or alpha sums near a level");
    end
  endtask

  task automatic play_blend_case();
    clean_reset();
    make_blend_case();
    play_loaded("blend", 0);
  endtask

  // Output stalls at a row end

  localparam int ROW_END_STALL = 1500;

  // pix_tready falls for 1,500 cycles when display rows 0 and 1 have the given
  // numbers of pixels left. The next display tile needs a vertex row whose MESH
  // beat the ingress holds until the current row's last display tile is done, so
  // both wait for longer than the deadlock interval. The walker waits for the
  // output, though, so no deadlock may be raised.
  task automatic play_row_end_stalls(input int left_in_row_0, input int left_in_row_1);
    int left [2];
    int row_pixels;
    int stall_pixel;
    int taken;
    int held = 0;
    string stream_state;
    logic [15:0] status_value;

    clean_reset();
    load_case("stall_row_end");
    write_config();
    u_pixels.set_pattern(READY_ALWAYS, 0, seed);
    u_tiles.limit = u_tiles.count;
    left = '{left_in_row_0, left_in_row_1};
    row_pixels = 256 * int'(configured(REG_DST_TILES_X));

    foreach (left[row]) begin
      stall_pixel = (row + 1) * row_pixels - left[row];
      u_pixels.hold_after(stall_pixel, ROW_END_STALL);
      wait_cycles_for($sformatf("pixel %0d", stall_pixel), 200000, u_pixels.next, stall_pixel);
      clock_cycles(400);
      taken = u_tiles.accepted;
      clock_cycles(ROW_END_STALL - 402);
      if (u_pixels.next != stall_pixel) begin
        fail($sformatf("pixels moved during the stall (%0d, expected %0d)", u_pixels.next, stall_pixel));
      end

      // With only a few pixels left the display tile can be done before the
      // stall, and the ingress then takes the MESH beat at once.
      stream_state = "moving";
      if (u_tiles.accepted == taken && tile_tvalid) begin
        stream_state = "held";
        held++;
      end
      clock_cycles(2);
      read_register(REG_STATUS, status_value);
      $display("stall of %0d cycles with %0d pixels of display row %0d left: tile stream %s, STATUS %h",
               ROW_END_STALL, left[row], row, stream_state, status_value);
      if ((status_value & STATUS_ERRORS) != 16'h0000) begin
        give_up($sformatf("STATUS %h after a stall of pix_tready with %0d pixels of display row %0d left",
                          status_value, left[row], row));
      end
    end
    if (held == 0) begin
      fail("the tile stream moved during every stall, so none of them reached the deadlock watch");
    end
    finish_frames(meta[META_FRAMES][15:0]);
  endtask

  // The second FRAME samples the registers as its beat is transferred, then waits
  // in the ingress for the first frame's RETIREs while pix_tready is low. A write
  // made meanwhile belongs to a later frame.
  task automatic play_frame_sample();
    int first_frame_pixels;
    logic [23:0] count;
    logic [7:0] address;
    logic [15:0] value;

    clean_reset();
    load_case("frame_sample");
    write_config();
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT before the first beat");
    u_pixels.set_pattern(READY_ALWAYS, 0, seed);
    first_frame_pixels = int'(meta[META_LAST_FRAME_PIXEL]);

    // pix_tready stays low from the middle of the first frame until released
    u_pixels.hold_after(first_frame_pixels / 2, 1000000);
    play_stream_writes();
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after the writes tied to the stream");
    u_pixels.release_hold();

    finish_frames(meta[META_FRAMES][15:0]);
    {count, address, value} = stream_writes[meta[META_STREAM_WRITES] - 1];
    expect_register(address, value & register_mask(address), 16'hFFFF, "the last write tied to the stream");
  endtask

  // Every TILE beat after the first carries kind FRAME, which must change no
  // texel. The count at the port shows that the kind reached the ingress.
  task automatic play_later_kind();
    int in_stream = 0;

    play_case("tile_later_kind");
    for (int i = 0; i < u_tiles.count; i++) begin
      if (u_tiles.beats[i][129:128] == KIND_FRAME && !u_tiles.beats[i][130]) begin
        in_stream++;
      end
    end
    $display("%0d later TILE beats with kind FRAME taken at the port, %0d in the stream", u_tiles.later_frame_beats,
             in_stream);
    if (in_stream == 0 || u_tiles.later_frame_beats != in_stream) begin
      fail($sformatf("%0d later TILE beats with kind FRAME taken, expected %0d", u_tiles.later_frame_beats,
                     in_stream));
    end
  endtask

  // Core reset on beat 1 of a TILE with the back-end carrying on. The ingress
  // drops everything up to the next FRAME, which the back-end holds until the
  // configuration is written again.
  task automatic reset_at_tile_start();
    logic [15:0] status_value;
    int point;
    int resume;
    longint start;

    clean_reset();
    load_case("reset_tile_start");
    write_config();
    u_pixels.set_pattern(READY_ALWAYS, 0, seed);
    resume = int'(meta[META_LAST_FRAME_BEAT]);
    point = -1;
    for (int i = resume / 2; i < resume && point < 0; i++) begin
      if (u_tiles.tile_start(i)) begin
        point = i + 1;
      end
    end
    if (point < 0) begin
      give_up("reset_tile_start: no TILE in the second half of the first frame");
    end
    u_tiles.limit = u_tiles.count;

    // beat 0 taken, beat 1 offered next
    start = u_checks.cycle;
    forever begin
      between_edges();
      if (u_tiles.accepted == point) begin
        break;
      end
      if (u_tiles.accepted > point || u_checks.cycle - start > 200000) begin
        give_up($sformatf("reset_tile_start: missed beat %0d (%0d beats taken)", point, u_tiles.accepted));
      end
    end
    rst_n = 1'b0;
    u_tiles.limit = resume;
    $display("core reset after stream beat %0d, pixel %0d", point - 1, u_pixels.next);
    u_pixels.restart(int'(meta[META_LAST_FRAME_PIXEL]));
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;

    read_when_ready(REG_STATUS, status_value);
    if (status_value != STATUS_WAITING_FRAME) begin
      fail($sformatf("STATUS reads %h after the core reset, expected %h", status_value, STATUS_WAITING_FRAME));
    end
    wait_cycles_for("the beats before the next FRAME", 20000, u_tiles.accepted, resume);
    clock_cycles(20);
    expect_register(REG_STATUS, STATUS_WAITING_FRAME, 16'hFFFF, "STATUS with the next FRAME held back");
    write_config();
    u_tiles.limit = u_tiles.count;
    wait_cycles_for("the next FRAME", 20000, u_tiles.accepted, resume + 1);
    wait_cycles_for("the last frame's first pixel", 200000, u_pixels.next, int'(meta[META_LAST_FRAME_PIXEL]) + 1);
    check_walker_busy();
    finish_frames(16'd1);
  endtask

  // rst_n low for exactly one clk cycle while tiles and pixels flow. The block
  // must come out of it as out of any other core reset, with the back-end held
  // at the next FRAME until the configuration is written again.
  task automatic short_core_reset();
    logic [15:0] status_value;
    int resume;
    longint start;

    clean_reset();
    load_case("core_reset");
    write_config();
    write_register(REG_SCRATCH, 16'h3C3C);
    u_pixels.set_pattern(READY_RANDOM, 0, seed);
    resume = int'(meta[META_LAST_FRAME_BEAT]);
    u_tiles.limit = resume;

    // past the first display tile, with a tile beat offered in mid-tile
    start = u_checks.cycle;
    forever begin
      between_edges();
      if (u_pixels.received > 300 && tile_tvalid && !u_tiles.taken && u_tiles.mid_tile(u_tiles.index)) begin
        break;
      end
      if (u_tiles.index >= resume || u_checks.cycle - start > 200000) begin
        give_up("no point in mid-tile of the first frame past its first display tile");
      end
    end
    $display("one-cycle core reset at stream beat %0d, pixel %0d", u_tiles.index, u_pixels.next);

    // A pixel taken on the one edge inside the reset is still valid.
    rst_n = 1'b0;
    between_edges();
    u_pixels.restart(int'(meta[META_LAST_FRAME_PIXEL]));
    rst_n = 1'b1;

    read_when_ready(REG_STATUS, status_value);
    if (status_value != STATUS_WAITING_FRAME) begin
      fail($sformatf("STATUS reads %h after a one-cycle core reset, expected %h", status_value,
                     STATUS_WAITING_FRAME));
    end
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after a one-cycle core reset");
    expect_register(REG_SCRATCH, 16'h0000, 16'hFFFF, "SCRATCH after a one-cycle core reset");
    expect_register(REG_SRC_HEIGHT, SRC_SIZE_RESET, 16'hFFFF, "SRC_HEIGHT after a one-cycle core reset");
    expect_register(REG_DST_TILES_X, DST_TILES_RESET, 16'hFFFF, "DST_TILES_X after a one-cycle core reset");
    wait_cycles_for("the beats before the next FRAME", 20000, u_tiles.accepted, resume);
    clock_cycles(20);
    expect_register(REG_STATUS, STATUS_WAITING_FRAME, 16'hFFFF, "STATUS with the next FRAME held back");
    write_config();
    u_tiles.limit = u_tiles.count;
    wait_cycles_for("the last frame's first pixel", 200000, u_pixels.next, int'(meta[META_LAST_FRAME_PIXEL]) + 1);
    check_walker_busy();
    finish_frames(16'd1);
  endtask

  // tests

  task automatic test_workload();
    real rate;
    longint span;

    run_case("workload", READY_PERIODIC, 20);
    span = u_pixels.last_cycle - u_pixels.first_cycle + 1;
    rate = real'(u_pixels.received) / real'(span);
    $display("workload: %0d pixel beats in %0d cycles", u_pixels.received, span);
    $display("FIGURE pixel_rate %.3f", rate);
    if (rate < 0.9) begin
      fail($sformatf("pixel rate %.3f below the required 0.9 pixels per eye per cycle", rate));
    end
    $display("FIGURE first_pixel_ns %.1f", u_pixels.first_time);
    $display("FIGURE last_pixel_ns %.1f", u_pixels.last_time);
  endtask

  // Core reset in mid-tile while tiles and pixels flow. The back-end is not
  // reset and resumes unchanged, and the output restarts at the last frame.
  task automatic test_core_reset();
    int status;
    logic [15:0] value;
    longint start;
    int resume;

    bring_up();
    load_case("core_reset");
    write_config();
    u_pixels.set_pattern(READY_LIGHT, 0, seed);
    u_tiles.limit = u_tiles.count;

    // Decide between edges, where neither the driver nor the checker moves.
    start = u_checks.cycle;
    forever begin
      between_edges();
      if (u_pixels.received > 0 && tile_tvalid && !u_tiles.taken && u_tiles.mid_tile(u_tiles.index) &&
          u_tiles.index < int'(meta[META_LAST_FRAME_BEAT])) begin
        break;
      end
      if (u_tiles.index >= int'(meta[META_LAST_FRAME_BEAT]) || u_checks.cycle - start > 200000) begin
        give_up("no point in mid-tile of the first frame with pixels flowing");
      end
    end
    $display("core reset at stream beat %0d, pixel %0d", u_tiles.index, u_pixels.next);

    // Reset, then let the back-end finish the beat it offers and pause. The
    // first edge after rst_n falls may still take that beat, and the next
    // one is offered instead.
    rst_n = 1'b0;
    u_tiles.limit = u_tiles.index + 1;
    between_edges();
    u_tiles.limit = u_tiles.accepted + 1;
    resume = u_tiles.limit;
    u_pixels.restart(int'(meta[META_LAST_FRAME_PIXEL]));
    repeat (4) @(negedge ring_clk);

    // release with a ring access and a tile beat in the first cycle after it,
    // waiting out the beat's own idle cycles if it has not been offered yet
    for (int wait_count = 0; wait_count < 200 && !tile_tvalid; wait_count++) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (!tile_tvalid) begin
      fail("no tile beat offered in the first cycle after the core reset");
    end
    u_ring.write(REG_SCRATCH, 16'hC0DE, 1'b1, status);
    $display("write in the first ring cycle after the core reset: %s", status_name(status));
    if (status != STATUS_OK && status != STATUS_NOT_READY) begin
      fail($sformatf("write in the first ring cycle after the core reset answered %s", status_name(status)));
    end
    read_when_ready(REG_SCRATCH, value);
    if (value != (status == STATUS_OK ? 16'hC0DE : 16'h0000)) begin
      fail($sformatf("SCRATCH reads %h after a write answered %s", value, status_name(status)));
    end
    if (u_tiles.accepted != resume) begin
      fail($sformatf("the beat offered across the reset was not taken (%0d beats taken, %0d expected)",
                     u_tiles.accepted, resume));
    end

    // registers after the reset, then the configuration again
    expect_register(REG_STATUS, STATUS_WAITING_FRAME, 16'hFFFF, "STATUS after the core reset");
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after the core reset");
    expect_register(REG_SRC_WIDTH, SRC_SIZE_RESET, 16'hFFFF, "SRC_WIDTH after the core reset");
    expect_register(REG_DST_TILES_Y, DST_TILES_RESET, 16'hFFFF, "DST_TILES_Y after the core reset");
    write_config();
    u_tiles.limit = u_tiles.count;

    wait_cycles_for("the last frame's first pixel", 200000, u_pixels.next,
                    int'(meta[META_LAST_FRAME_PIXEL]) + 1);
    check_walker_busy();
    finish_frames(16'd1);
  endtask

  // Ring reset while an access is in flight and pixels flow. It lasts long
  // enough that the core traffic must be seen to move meanwhile.
  task automatic ring_reset_pulse(input string what, input bit at_once);
    int pixels_before;
    int beats_before;

    if (!at_once) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b0;
    pixels_before = u_pixels.received;
    beats_before = u_tiles.accepted;
    repeat (12) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (u_pixels.received == pixels_before && u_tiles.accepted == beats_before) begin
      fail($sformatf("no tile or pixel beat moved during the ring reset %s", what));
    end
    u_ring.wait_cycles(2);
  endtask

  task automatic test_ring_reset();
    longint header_cycle;
    int status;
    logic [15:0] value;

    bring_up();
    load_case("stalls");
    write_config();
    write_register(REG_SCRATCH, 16'h1357);
    u_pixels.set_pattern(READY_PERIODIC, 7, seed);
    u_tiles.limit = u_tiles.count;
    wait_cycles_for("pixels", 200000, u_pixels.received, int'(meta[META_PIXELS]) / 8);

    // while the node receives a write
    u_ring.wait_until(u_ring.next_allowed);
    u_ring.send_packet(RING_WRITE, 6'd0, REG_SCRATCH, 16'h2468, 3, 1'b0, 1'b0, header_cycle);
    ring_reset_pulse("in mid-packet", 1'b1);
    u_ring.access(RING_READ, REG_SCRATCH, 16'h0000, 1'b0, status, value);
    if (status != STATUS_OK || value != 16'h1357) begin
      fail($sformatf("first read after a ring reset in mid-packet: %s, SCRATCH %h, expected OK and 1357",
                     status_name(status), value));
    end

    // while the core carries out a write
    u_ring.wait_until(u_ring.next_allowed);
    u_ring.send_packet(RING_WRITE, 6'd0, REG_SCRATCH, 16'h2468, 4, 1'b0, 1'b0, header_cycle);
    u_ring.wait_until(header_cycle + 5);
    ring_reset_pulse("during a write", 1'b0);
    u_ring.access(RING_READ, REG_SCRATCH, 16'h0000, 1'b0, status, value);
    if (status != STATUS_OK || (value != 16'h1357 && value != 16'h2468)) begin
      fail($sformatf("first read after a ring reset during a write: %s, SCRATCH %h", status_name(status),
                     value));
    end
    u_ring.write(REG_SCRATCH, 16'h9ABC, 1'b0, status);
    if (status != STATUS_OK) begin
      fail($sformatf("write after a ring reset answered %s", status_name(status)));
    end
    expect_register(REG_SCRATCH, 16'h9ABC, 16'hFFFF, "SCRATCH after a ring reset");

    // while a response leaves
    u_ring.wait_until(u_ring.next_allowed);
    u_ring.send_packet(RING_READ, 6'd0, REG_ID, 16'h0000, 4, 1'b0, 1'b0, header_cycle);
    u_ring.wait_until(header_cycle + longint'(NODE_DELAY));
    ring_reset_pulse("while a response leaves", 1'b0);
    u_ring.write(REG_SCRATCH, 16'h0246, 1'b0, status);
    if (status != STATUS_OK) begin
      fail($sformatf("write in the first cycle after a ring reset answered %s", status_name(status)));
    end
    expect_register(REG_SCRATCH, 16'h0246, 16'hFFFF, "SCRATCH written in the first cycle after a ring reset");

    finish_frames(meta[META_FRAMES][15:0]);
  endtask

  // Core reset seen by the ring: accesses during it, a write cut by it, and
  // an access in the first ring cycle after it.
  task automatic test_ring_core_reset();
    longint header_cycle;
    int status;
    int resets_before;
    int not_ready = 0;
    logic [15:0] value;
    logic [15:0] pattern;

    bring_up();
    write_register(REG_SCRATCH, 16'h1234);
    write_register(REG_SRC_WIDTH, 16'h0123);
    write_register(REG_DST_TILES_X, 16'h0005);

    // accesses while the core is held in reset
    @(negedge clk);
    rst_n = 1'b0;
    u_ring.wait_cycles(4);
    u_ring.access(RING_READ, REG_ID, 16'h0000, 1'b0, status, value);
    if (status != STATUS_NOT_READY) begin
      fail($sformatf("read of ID during core reset answered %s", status_name(status)));
    end
    u_ring.write(REG_SCRATCH, 16'hBEEF, 1'b0, status);
    if (status != STATUS_NOT_READY) begin
      fail($sformatf("write of SCRATCH during core reset answered %s", status_name(status)));
    end
    u_ring.access(RING_READ, REG_STATUS, 16'h0000, 1'b0, status, value);
    if (status != STATUS_NOT_READY) begin
      fail($sformatf("read of STATUS during core reset answered %s", status_name(status)));
    end
    u_ring.access(RING_READ, 8'h3C, 16'h0000, 1'b0, status, value);
    $display("read of an unused address during core reset: %s", status_name(status));
    if (status != STATUS_NOT_READY && status != STATUS_NO_REGISTER) begin
      fail($sformatf("read of an unused address during core reset answered %s", status_name(status)));
    end

    // passing traffic is the ring node's own and goes on
    u_ring.wait_until(u_ring.next_allowed);
    u_ring.send_packet(RING_WRITE, 6'd1, REG_SCRATCH, 16'h7777, 4, 1'b0, 1'b0, header_cycle);
    u_ring.wait_until(header_cycle + longint'(NODE_DELAY) + 4);

    // release, with a write in the first ring cycle after
    @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    u_ring.write(REG_SCRATCH, 16'h0F0F, 1'b1, status);
    $display("write in the first ring cycle after the core reset: %s", status_name(status));
    if (status != STATUS_OK && status != STATUS_NOT_READY) begin
      fail($sformatf("write in the first ring cycle after a core reset answered %s", status_name(status)));
    end
    read_when_ready(REG_SCRATCH, value);
    if (value != (status == STATUS_OK ? 16'h0F0F : 16'h0000)) begin
      fail($sformatf("SCRATCH reads %h after a write answered %s", value, status_name(status)));
    end
    expect_register(REG_SRC_WIDTH, SRC_SIZE_RESET, 16'hFFFF, "SRC_WIDTH after a core reset");
    expect_register(REG_DST_TILES_X, DST_TILES_RESET, 16'hFFFF, "DST_TILES_X after a core reset");

    // A write cut by the core reset must leave SCRATCH at its reset value,
    // whether or not the core took it before the reset.
    for (int offset = 0; offset < 7; offset++) begin
      pattern = 16'hA5C0 + 16'(offset);
      write_register(REG_SCRATCH, 16'h1111);
      u_ring.wait_until(u_ring.next_allowed);
      resets_before = u_ring.resets;
      u_ring.send_packet(RING_WRITE, 6'd0, REG_SCRATCH, pattern, 4, 1'b0, 1'b0, header_cycle);
      #(3.0 * real'(offset));
      @(negedge clk);
      rst_n = 1'b0;
      u_ring.collect(header_cycle, resets_before, status, value);
      if (status == STATUS_NOT_READY) begin
        not_ready++;
      end else if (status != STATUS_OK) begin
        fail($sformatf("write cut by a core reset answered %s", status_name(status)));
      end

      @(negedge ring_clk);
      @(negedge clk);
      rst_n = 1'b1;
      u_ring.access(RING_READ, REG_SCRATCH, 16'h0000, 1'b1, status, value);
      if (status != STATUS_OK && status != STATUS_NOT_READY) begin
        fail($sformatf("read in the first ring cycle after a core reset answered %s", status_name(status)));
      end
      if (status != STATUS_OK) begin
        read_when_ready(REG_SCRATCH, value);
      end
      if (value != 16'h0000) begin
        fail($sformatf("SCRATCH reads %h after a write of %h cut by a core reset %0d ns after its last byte",
                       value, pattern, 5 + 3 * offset));
      end
    end
    $display("writes cut by a core reset: %0d of 7 answered NOT_READY", not_ready);

    // the core works afterwards
    load_case("registers");
    write_config();
    u_pixels.set_pattern(READY_ALWAYS, 0, seed);
    u_tiles.limit = u_tiles.count;
    finish_frames(meta[META_FRAMES][15:0]);
  endtask

  // The stream error of a loaded case: its STATUS bits, tile_tready held low
  // and the pixels before it.
  task automatic check_stream_error(input string name);
    logic [15:0] status_value;
    int taken;
    longint start;
    longint asked;
    longint stalled;
    longint read_allowance;

    start = u_checks.cycle;
    status_value = 16'h0000;
    while ((status_value & STATUS_ERRORS) == 16'h0000) begin
      asked = u_checks.cycle;
      read_register(REG_STATUS, status_value);
      if (u_checks.cycle - start > 60000) begin
        give_up("no stream error in STATUS");
      end
    end
    u_checks.error_seen = 1'b1;

    // The ingress cannot have waited before the last beats it took, which
    // bounds how early a deadlock may be raised. The core samples STATUS up
    // to about twelve ring cycles after the read is sent, so that much is
    // allowed on top of the ingress buffer's eight cycles.
    stalled = asked - u_tiles.last_accept_cycle;
    read_allowance = longint'($ceil(12.0 * 10.0 / period_ns));
    if (status_value[2]) begin
      $display("%s: deadlock seen in STATUS %0d cycles after the stream stalled", name, stalled);
      if (stalled < 1024 - 8 - read_allowance) begin
        fail($sformatf("deadlock raised %0d cycles after the stream stalled, before 1,024", stalled));
      end
    end
    if ((status_value & STATUS_ERRORS) != (meta[META_STATUS][15:0] & STATUS_ERRORS)) begin
      fail($sformatf("STATUS errors %b, expected %b", status_value[2:0], meta[META_STATUS][2:0]));
    end

    // nothing more is taken, and the model's pixels come out
    taken = u_tiles.accepted;
    wait_cycles_for("the pixels before the error", 200000, u_pixels.next, int'(meta[META_PIXELS]));
    clock_cycles(1500);
    if (u_tiles.accepted != taken) begin
      fail($sformatf("%0d beats taken after the stream error", u_tiles.accepted - taken));
    end
    expect_register(REG_STATUS, meta[META_STATUS][15:0] & STATUS_ERRORS, STATUS_ERRORS,
                    "STATUS errors stay set");
    $display("%s: error raised at stream beat %0d of %0d", name, taken, u_tiles.count);
  endtask

  // A stream error holds tile_tready low until rst_n, which clears it.
  task automatic test_error(input string name);
    logic [15:0] status_value;
    logic [159:0] frame_beat;

    bring_up();
    load_case(name);
    write_config();
    u_pixels.set_pattern(READY_ALWAYS, 0, seed);
    u_tiles.limit = u_tiles.count;
    check_stream_error(name);

    // rst_n clears the error and a fresh FRAME is taken
    @(negedge clk);
    rst_n = 1'b0;
    u_checks.error_seen = 1'b0;
    clock_cycles(20);
    rst_n = 1'b1;
    clock_cycles(4);
    read_when_ready(REG_STATUS, status_value);
    if (status_value != STATUS_WAITING_FRAME) begin
      fail($sformatf("STATUS reads %h after rst_n, expected %h", status_value, STATUS_WAITING_FRAME));
    end
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after rst_n");
    frame_beat = '0;
    frame_beat[128 +: 3] = {1'b1, KIND_FRAME};
    frame_beat[152] = 1'b1;
    u_tiles.append(frame_beat);
    u_tiles.limit = u_tiles.count;
    wait_stream_done(5000);
    clock_cycles(50);
    expect_register(REG_STATUS, STATUS_WALKER_BUSY, 16'hFFFF, "STATUS after a fresh FRAME");
    clock_cycles(200);
  endtask

  // Accesses with the core clock slowed down, so that the core takes a request
  // one or two ring cycles after the packet's last byte. The node must hold the
  // address and data until then. Each access is answered OK, or NOT_READY with
  // nothing done. The data's upper byte names another register, and a read
  // carries one in its data bytes, so an access that reaches the wrong register
  // shows.
  task automatic slow_core_accesses();
    real periods [3] = '{3.0, 4.5, 6.0};
    logic [15:0] scratch;
    logic [15:0] pattern;
    logic [15:0] value;
    int status;
    int served = 0;

    write_register(REG_SCRATCH, 16'h0000);
    scratch = 16'h0000;
    foreach (periods[p]) begin
      @(negedge clk);
      clock_ns = periods[p];
      for (int k = 0; k < 4; k++) begin
        pattern = {8'(REG_SRC_WIDTH) + 8'(k), 8'h90 + 8'(4 * p + k)};
        u_ring.write(REG_SCRATCH, pattern, 1'b0, status);
        if (status == STATUS_OK) begin
          scratch = pattern;
          served++;
        end else if (status != STATUS_NOT_READY) begin
          fail($sformatf("write with clk at %.1f ns answered %s", periods[p], status_name(status)));
        end
        u_ring.access(RING_READ, REG_SCRATCH, {8'(REG_DST_TILES_Y) - 8'(k), 8'h00}, 1'b0, status, value);
        if (status == STATUS_OK) begin
          served++;
          if (value != scratch) begin
            fail($sformatf("SCRATCH reads %h with clk at %.1f ns, expected %h", value, periods[p], scratch));
          end
        end else if (status != STATUS_NOT_READY) begin
          fail($sformatf("read with clk at %.1f ns answered %s", periods[p], status_name(status)));
        end
      end
    end
    @(negedge clk);
    clock_ns = period_ns;
    $display("accesses with a slow core clock: %0d of 24 served", served);
    if (served == 0) begin
      fail("no access was served with a slow core clock, so none was checked");
    end

    // the registers that the upper data bytes name are unchanged
    expect_register(REG_SCRATCH, scratch, 16'hFFFF, "SCRATCH after the slow accesses");
    expect_register(REG_SRC_WIDTH, 16'hA5A5 & register_mask(REG_SRC_WIDTH), 16'hFFFF,
                    "SRC_WIDTH after writes of SCRATCH");
    expect_register(REG_SRC_HEIGHT, 16'hA5A5 & register_mask(REG_SRC_HEIGHT), 16'hFFFF,
                    "SRC_HEIGHT after writes of SCRATCH");
    expect_register(REG_DST_TILES_X, 16'hA5A5 & register_mask(REG_DST_TILES_X), 16'hFFFF,
                    "DST_TILES_X after writes of SCRATCH");
    expect_register(REG_DST_TILES_Y, 16'hA5A5 & register_mask(REG_DST_TILES_Y), 16'hFFFF,
                    "DST_TILES_Y after writes of SCRATCH");
  endtask

  task automatic test_registers();
    logic [7:0] read_write [4];
    logic [15:0] patterns [3];
    logic [7:0] unused [5];
    longint first_header;
    longint second_header;
    int resets_before;
    int status;
    logic [15:0] value;

    bring_up();

    // reset values
    expect_reset_values("reset value");

    // read and write registers, unused bits included
    read_write = '{REG_SRC_WIDTH, REG_SRC_HEIGHT, REG_DST_TILES_X, REG_DST_TILES_Y};
    patterns = '{16'hFFFF, 16'h5A5A, 16'hA5A5};
    foreach (read_write[i]) begin
      foreach (patterns[j]) begin
        write_register(read_write[i], patterns[j]);
        expect_register(read_write[i], patterns[j] & register_mask(read_write[i]), 16'hFFFF, "read back");
      end
    end
    foreach (patterns[j]) begin
      write_register(REG_SCRATCH, patterns[j]);
      expect_register(REG_SCRATCH, patterns[j], 16'hFFFF, "read back");
    end
    write_register(REG_SCRATCH, 16'h0000);
    expect_register(REG_SCRATCH, 16'h0000, 16'hFFFF, "read back");

    // read-only registers keep their value
    write_register(REG_ID, 16'h0000);
    write_register(REG_STATUS, 16'hFFFF);
    write_register(REG_FRAME_COUNT, 16'hFFFF);
    expect_register(REG_ID, {ID_PART, 4'(lanes), 4'(revision)}, 16'hFFFF, "ID after a write");
    expect_register(REG_STATUS, STATUS_WAITING_FRAME, 16'hFFFF, "STATUS after a write");
    expect_register(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after a write");

    // unused addresses, including aliases of SCRATCH
    write_register(REG_SCRATCH, 16'h2468);
    unused = '{8'h08, 8'h0F, 8'h47, 8'h87, 8'hFF};
    foreach (unused[i]) begin
      u_ring.access(RING_READ, unused[i], 16'h0000, 1'b0, status, value);
      if (status != STATUS_NO_REGISTER) begin
        fail($sformatf("read of unused address %h answered %s", unused[i], status_name(status)));
      end
      u_ring.write(unused[i], 16'hFFFF, 1'b0, status);
      if (status != STATUS_NO_REGISTER) begin
        fail($sformatf("write to unused address %h answered %s", unused[i], status_name(status)));
      end
    end
    expect_register(REG_SCRATCH, 16'h2468, 16'hFFFF, "SCRATCH after writes to unused addresses");

    // a second access before the first one's response
    u_ring.wait_until(u_ring.next_allowed);
    resets_before = u_ring.resets;
    u_ring.send_packet(RING_WRITE, 6'd0, REG_SCRATCH, 16'h1357, 4, 1'b0, 1'b1, first_header);
    u_ring.send_packet(RING_WRITE, 6'd0, REG_SCRATCH, 16'h9999, 4, 1'b0, 1'b0, second_header);
    u_ring.collect(first_header, resets_before, status, value);
    if (status != STATUS_OK) begin
      fail($sformatf("first of two back-to-back writes answered %s", status_name(status)));
    end
    u_ring.collect(second_header, resets_before, status, value);
    if (status != STATUS_BUSY) begin
      fail($sformatf("write sent before the previous response answered %s, expected BUSY",
                     status_name(status)));
    end
    expect_register(REG_SCRATCH, 16'h1357, 16'hFFFF, "SCRATCH after a BUSY write");

    u_ring.wait_until(u_ring.next_allowed);
    u_ring.send_packet(RING_WRITE, 6'd0, REG_SCRATCH, 16'h4242, 4, 1'b0, 1'b1, first_header);
    u_ring.send_packet(RING_READ, 6'd0, REG_SCRATCH, 16'h0000, 4, 1'b0, 1'b0, second_header);
    u_ring.collect(first_header, resets_before, status, value);
    if (status != STATUS_OK) begin
      fail($sformatf("write followed at once by a read answered %s", status_name(status)));
    end
    u_ring.collect(second_header, resets_before, status, value);
    if (status != STATUS_BUSY) begin
      fail($sformatf("read sent before the previous response answered %s, expected BUSY",
                     status_name(status)));
    end
    expect_register(REG_SCRATCH, 16'h4242, 16'hFFFF, "SCRATCH after a BUSY read");

    // packets for other nodes, responses and reserved packets pass, the
    // monitor checking each byte
    u_ring.wait_until(u_ring.next_allowed);
    u_ring.send_packet(RING_READ, 6'd1, REG_SCRATCH, 16'h0000, 4, 1'b0, 1'b0, first_header);
    u_ring.send_packet(RING_WRITE, 6'd1, REG_SCRATCH, 16'hDEAD, 4, 1'b0, 1'b0, first_header);
    u_ring.send_packet(RING_WRITE, 6'd63, REG_SCRATCH, 16'hBEEF, 4, 1'b0, 1'b0, first_header);
    u_ring.send_packet(RING_RESPONSE, 6'd0, REG_SCRATCH, 16'h5555, 4, 1'b0, 1'b0, first_header);
    u_ring.send_packet(RING_RESPONSE, 6'd2, REG_SCRATCH, 16'hAAAA, 4, 1'b0, 1'b0, first_header);
    u_ring.send_packet(RING_RESERVED, 6'd0, REG_SCRATCH, 16'h6666, 4, 1'b0, 1'b0, first_header);
    u_ring.wait_until(first_header + longint'(NODE_DELAY) + 4);
    expect_register(REG_SCRATCH, 16'h4242, 16'hFFFF, "SCRATCH after passing writes");

    // a passing packet with a packet for this node right behind it
    u_ring.wait_until(u_ring.next_allowed);
    resets_before = u_ring.resets;
    u_ring.send_packet(RING_WRITE, 6'd1, REG_SCRATCH, 16'h0000, 4, 1'b0, 1'b1, first_header);
    u_ring.send_packet(RING_READ, 6'd0, REG_SCRATCH, 16'h0000, 4, 1'b0, 1'b0, second_header);
    u_ring.collect(second_header, resets_before, status, value);
    if (status != STATUS_OK || value != 16'h4242) begin
      fail($sformatf("read right behind a passing packet: %s, %h", status_name(status), value));
    end

    // packets cut short are forwarded unchanged and do nothing
    u_ring.wait_until(u_ring.next_allowed);
    u_ring.send_packet(RING_WRITE, 6'd0, REG_SCRATCH, 16'h0BAD, 3, 1'b0, 1'b0, first_header);
    u_ring.send_packet(RING_WRITE, 6'd0, REG_SCRATCH, 16'h0BAD, 1, 1'b0, 1'b0, first_header);
    u_ring.wait_until(first_header + longint'(NODE_DELAY) + 2);
    expect_register(REG_SCRATCH, 16'h4242, 16'hFFFF, "SCRATCH after packets cut short");

    slow_core_accesses();

    // the registers case's frame
    load_case("registers");
    write_config();
    u_pixels.set_pattern(READY_RANDOM, 0, seed);
    u_tiles.limit = u_tiles.count;
    wait_cycles_for("the first pixel", 200000, u_pixels.received, 1);
    check_walker_busy();
    finish_frames(meta[META_FRAMES][15:0]);
  endtask

  // run

  initial begin : run
    string following [$];

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
      for (int i = 0; i < test_name.len(); i++) begin
        seed = seed * 32'd31 + 32'(test_name[i]);
      end
    end
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "stalls": begin
        run_case("stalls", READY_RANDOM, 0);
        play_case("publish_last_beat");
        play_case("retire_unpublished");
        play_case("slot_reuse");
        play_case("publish_sweep");
      end
      "edges": begin
        run_case("edges", READY_LIGHT, 0);
        play_blend_case();
      end
      "frames": begin
        run_case("frames", READY_ALWAYS, 0);
        play_case("frame_retire_entry");
        play_case("frame_retire_entry", 3000);
        play_case("frame_resend");
      end
      "mesh_late": begin
        run_case("mesh_late", READY_ALWAYS, 0);
        play_case("window_handover", 0, 2);
      end
      "core_reset": begin
        test_core_reset();
        reset_at_tile_start();
        short_core_reset();
      end
      "ring_reset": test_ring_reset();
      "ring_core_reset": test_ring_core_reset();
      "error_retire", "error_framing", "error_mesh_repeat": test_error(test_name);
      "error_deadlock": begin
        test_error(test_name);
        play_case("error_mesh_early");
        play_case("error_mesh_late");
        play_case("retire_before_tile");
      end
      "registers": test_registers();
      "stall_row_end", "frame_sample", "tile_later_kind": bring_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Runs that sign-off leaves out are played at the end of others as well.
    // Each task has a single call, since Verilator copies a task into every
    // place that calls it.
    if (test_name == "stalls" || test_name == "stall_row_end") begin
      for (int play = 0; play < 2; play++) begin
        play_row_end_stalls(27 + play, 26 - play);
      end
    end
    if (test_name == "frames" || test_name == "frame_sample") begin
      play_frame_sample();
    end
    if (test_name == "frames" || test_name == "tile_later_kind") begin
      play_later_kind();
    end
    if (test_name == "error_framing") begin
      following = '{"error_mesh_repeat", "error_mesh_resend"};
    end else if (test_name == "error_mesh_repeat") begin
      following = '{"error_mesh_resend"};
    end
    foreach (following[i]) begin
      play_case(following[i]);
    end
    finish_run();
  end

endmodule
