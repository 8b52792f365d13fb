// Four-state run of perentie_tbr: control signals known after reset and through one short case
`timescale 1ns/1ps
module perentie_tbr_fourstate_tb;
  import perentie_tb_pkg::*;

  localparam int EYES = perentie_pkg::EYES;
  localparam int LANES = perentie_pkg::EYES * perentie_pkg::BLEND_LANES;
  localparam int REQ_BITS = perentie_pkg::REQ_BITS;
  localparam int RET_BITS = perentie_pkg::RET_BITS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic         driver_tvalid;
  logic [127:0] driver_tdata;
  logic [23:0]  driver_tuser;
  logic         driver_tlast;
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

  // The tile payload is unknown whenever tile_tvalid is low, as AXI4-Stream allows.
  assign tile_tvalid = driver_tvalid;
  assign tile_tdata = driver_tvalid ? driver_tdata : 'x;
  assign tile_tuser = driver_tvalid ? driver_tuser : 'x;
  assign tile_tlast = driver_tvalid ? driver_tlast : 1'bx;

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
    .tile_tvalid(driver_tvalid),
    .tile_tready(tile_tready),
    .tile_tdata (driver_tdata),
    .tile_tuser (driver_tuser),
    .tile_tlast (driver_tlast)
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

  // clocks, as in the main testbench
  initial begin : core_clock
    forever begin
      #0.463 clk = 1'b1;
      #0.462 clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #3.37;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // Icarus 13 answers $isunknown with 1 when the expression holds an automatic variable, so
  // the reduction XOR stands in for it.
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  initial begin
    if (unknown(256'd5) || !unknown({255'd0, 1'bx}) || !unknown({1'bz, 255'd0})) begin
      $fatal(1, "FOURSTATE FAIL the unknown() test does not tell 0/1 from X and Z");
    end
  end

  // check table
  localparam int CHECKS = 64;
  localparam int PRINT_LIMIT = 5;

  string check_name [CHECKS];
  int check_samples [CHECKS];
  int check_unknown [CHECKS];
  int used = 0;

  // Each check sees a value and whether it counts in this sample.
  function automatic void check(input int id, input string name, input bit counted, input bit unknown);
    if (check_name[id] == "") begin
      check_name[id] = name;
      used = (id + 1 > used) ? id + 1 : used;
    end
    if (!counted) begin
      return;
    end
    check_samples[id]++;
    if (unknown) begin
      check_unknown[id]++;
      if (check_unknown[id] <= PRINT_LIMIT && id != 53) begin
        $display("FOURSTATE X %s at %0.3f ns", name, $realtime);
      end
    end
  endfunction

  bit core_checks = 1'b0;
  bit ring_checks = 1'b0;
  longint core_cycle = 0;

  // top ports
  always @(negedge clk) begin
    core_cycle++;
    check(0, "tile_tready", core_checks, unknown(tile_tready));
    check(1, "pix_tvalid", core_checks, unknown(pix_tvalid));
    check(2, "pix_tuser", core_checks, unknown(pix_tuser));
    check(3, "pix_tlast", core_checks, unknown(pix_tlast));
    check(4, "scan_out", core_checks, unknown(scan_out));
    check(5, "pix_tdata while pix_tvalid", core_checks && pix_tvalid === 1'b1, unknown(pix_tdata));
  end

  always @(negedge ring_clk) begin
    check(6, "ring_out_valid", ring_checks, unknown(ring_out_valid));
    check(7, "ring_out_data", ring_checks, unknown(ring_out_data));
  end

  // pool slices
  task automatic check_slice(input int base, input string name, input logic [1:0] ret_valid,
                             input logic [EYES*RET_BITS-1:0] ret_data, input logic [1:0] req_valid,
                             input logic [EYES*REQ_BITS-1:0] req_data, input logic wr_valid,
                             input logic wr_eye, input logic wr_row, input logic [6:0] wr_addr,
                             input logic [127:0] wr_data, input logic [1:0] scan_out);
    bit ret_data_unknown;
    bit req_data_unknown;

    ret_data_unknown = 1'b0;
    req_data_unknown = 1'b0;
    for (int eye = 0; eye < EYES; eye++) begin
      if (ret_valid[eye] === 1'b1 && unknown(ret_data[eye * RET_BITS +: RET_BITS])) begin
        ret_data_unknown = 1'b1;
      end
      if (req_valid[eye] === 1'b1 && unknown(req_data[eye * REQ_BITS +: REQ_BITS])) begin
        req_data_unknown = 1'b1;
      end
    end
    check(base, {name, ".ret_valid"}, core_checks, unknown(ret_valid));
    check(base + 1, {name, ".ret_data while ret_valid"}, core_checks && ret_valid !== 2'b00, ret_data_unknown);
    check(base + 2, {name, ".req_valid"}, core_checks, unknown(req_valid));
    check(base + 3, {name, ".req_data while req_valid"}, core_checks && req_valid !== 2'b00, req_data_unknown);
    check(base + 4, {name, ".wr_valid"}, core_checks, unknown(wr_valid));
    check(base + 5, {name, ".wr_eye, wr_row, wr_addr, wr_data while wr_valid"}, core_checks && wr_valid === 1'b1,
          unknown({wr_eye, wr_row, wr_addr, wr_data}));
    check(base + 6, {name, ".scan_out"}, core_checks, unknown(scan_out));
  endtask

  always @(negedge clk) begin
    check_slice(8, "u_slice_0", dut.u_slice_0.ret_valid, dut.u_slice_0.ret_data, dut.u_slice_0.req_valid,
                dut.u_slice_0.req_data, dut.u_slice_0.wr_valid, dut.u_slice_0.wr_eye, dut.u_slice_0.wr_row,
                dut.u_slice_0.wr_addr, dut.u_slice_0.wr_data, dut.u_slice_0.scan_out);
    check_slice(15, "u_slice_1", dut.u_slice_1.ret_valid, dut.u_slice_1.ret_data, dut.u_slice_1.req_valid,
                dut.u_slice_1.req_data, dut.u_slice_1.wr_valid, dut.u_slice_1.wr_eye, dut.u_slice_1.wr_row,
                dut.u_slice_1.wr_addr, dut.u_slice_1.wr_data, dut.u_slice_1.scan_out);
    check_slice(22, "u_slice_2", dut.u_slice_2.ret_valid, dut.u_slice_2.ret_data, dut.u_slice_2.req_valid,
                dut.u_slice_2.req_data, dut.u_slice_2.wr_valid, dut.u_slice_2.wr_eye, dut.u_slice_2.wr_row,
                dut.u_slice_2.wr_addr, dut.u_slice_2.wr_data, dut.u_slice_2.scan_out);
    check_slice(29, "u_slice_3", dut.u_slice_3.ret_valid, dut.u_slice_3.ret_data, dut.u_slice_3.req_valid,
                dut.u_slice_3.req_data, dut.u_slice_3.wr_valid, dut.u_slice_3.wr_eye, dut.u_slice_3.wr_row,
                dut.u_slice_3.wr_addr, dut.u_slice_3.wr_data, dut.u_slice_3.scan_out);
  end

  // resolve engine
  always @(negedge clk) begin
    logic [LANES-1:0] req_valid;
    logic [LANES-1:0] ret_valid;
    bit request_unknown;
    bit return_unknown;
    bit load_unknown;

    req_valid = dut.u_resolve.req_valid;
    ret_valid = dut.u_resolve.ret_valid;
    request_unknown = 1'b0;
    return_unknown = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_valid[lane] === 1'b1 && unknown({dut.u_resolve.req_slice[2 * lane +: 2],
                                                   dut.u_resolve.req_data[lane * REQ_BITS +: REQ_BITS]})) begin
        request_unknown = 1'b1;
      end
      if (ret_valid[lane] === 1'b1 && unknown(dut.u_resolve.ret_data[lane * RET_BITS +: RET_BITS])) begin
        return_unknown = 1'b1;
      end
    end

    // Only the fields that the load's kind uses must be known.
    case (dut.u_resolve.load_kind)
      perentie_pkg::LOAD_PUBLISH: load_unknown = unknown({dut.u_resolve.load_eye, dut.u_resolve.load_addr[5:0],
                                                             dut.u_resolve.load_data[23:0]});
      perentie_pkg::LOAD_MESH: load_unknown = unknown({dut.u_resolve.load_eye, dut.u_resolve.load_addr,
                                                          dut.u_resolve.load_data});
      perentie_pkg::LOAD_CLEAR: load_unknown = unknown({dut.u_resolve.load_eye, dut.u_resolve.load_addr[5:0]});
      perentie_pkg::LOAD_FRAME: load_unknown = 1'b0;
      default: load_unknown = 1'b1;
    endcase

    check(36, "u_resolve.req_valid", core_checks, unknown(req_valid));
    check(37, "u_resolve.req_slice, req_data while req_valid", core_checks && req_valid !== '0, request_unknown);
    check(38, "u_resolve.ret_valid", core_checks, unknown(ret_valid));
    check(39, "u_resolve.ret_data while ret_valid", core_checks && ret_valid !== '0, return_unknown);
    check(40, "u_resolve.load_valid", core_checks, unknown(dut.u_resolve.load_valid));
    check(41, "u_resolve.load fields while load_valid", core_checks && dut.u_resolve.load_valid === 1'b1,
          load_unknown);
    check(42, "u_resolve.cfg_*", core_checks, unknown({dut.u_resolve.cfg_src_width, dut.u_resolve.cfg_src_height,
                                                          dut.u_resolve.cfg_dst_tiles_x,
                                                          dut.u_resolve.cfg_dst_tiles_y}));
    check(43, "u_resolve.stat_done", core_checks, unknown(dut.u_resolve.stat_done));
    check(44, "u_resolve.stat_frame_start", core_checks, unknown(dut.u_resolve.stat_frame_start));
    check(45, "u_resolve.stat_waiting", core_checks, unknown(dut.u_resolve.stat_waiting));
    check(46, "u_resolve.stat_busy", core_checks, unknown(dut.u_resolve.stat_busy));
    check(47, "u_resolve.pix_valid", core_checks, unknown(dut.u_resolve.pix_valid));
    check(48, "u_resolve.pix_sof", core_checks, unknown(dut.u_resolve.pix_sof));
    check(49, "u_resolve.pix_last", core_checks, unknown(dut.u_resolve.pix_last));
    check(50, "u_resolve.pix_data while pix_valid", core_checks && dut.u_resolve.pix_valid === 1'b1,
          unknown(dut.u_resolve.pix_data));
    check(51, "u_resolve.pix_ready", core_checks, unknown(dut.u_resolve.pix_ready));
    check(52, "u_resolve.scan_out", core_checks, unknown(dut.u_resolve.scan_out));
  end

  // clock gate enables, from every gate at each rising clk
  function automatic void gate_known();
    check(53, "clock gate enables", core_checks, 1'b0);
  endfunction

  // A gate counts once, at its first unknown edge with the checks on.
  int gates_unknown = 0;

  function automatic void gate_unknown(input string gate, input bit reported);
    check(53, "clock gate enables", core_checks, 1'b1);
    if (core_checks && !reported) begin
      gates_unknown++;
      if (gates_unknown <= 2 * PRINT_LIMIT) begin
        $display("FOURSTATE X enable of %s at %0.3f ns", gate, $realtime);
      end
    end
  endfunction

  // last time each top output was unknown, from time 0
  realtime last_unknown [8];

  always @(negedge clk) begin
    if (unknown(tile_tready)) last_unknown[0] = $realtime;
    if (unknown(pix_tvalid)) last_unknown[1] = $realtime;
    if (unknown(pix_tuser)) last_unknown[2] = $realtime;
    if (unknown(pix_tlast)) last_unknown[3] = $realtime;
    if (unknown(scan_out)) last_unknown[4] = $realtime;
  end

  always @(negedge ring_clk) begin
    if (unknown(ring_out_valid)) last_unknown[6] = $realtime;
    if (unknown(ring_out_data)) last_unknown[7] = $realtime;
  end

  // run
  string case_name = "registers";
  int settle_cycles = 8;
  int idle_cycles = 400;
  logic [31:0] meta [META_WORDS];
  logic [23:0] config_writes [CONFIG_DEPTH];
  realtime core_release;
  realtime ring_release;

  task automatic finish_run();
    int unknown_total;
    int sampled_total;

    unknown_total = 0;
    sampled_total = 0;
    $display("core reset released at %0.3f ns, core checks from %0.3f ns", core_release,
             core_release + settle_cycles * 0.925);
    $display("ring reset released at %0.3f ns, ring checks from %0.3f ns", ring_release,
             ring_release + settle_cycles * 10.0);
    foreach (last_unknown[i]) begin
      if (i == 5) begin
        continue;
      end
      if (last_unknown[i] == 0.0) begin
        $display("last unknown %-16s never at a sample", check_name[i]);
      end else begin
        $display("last unknown %-16s %0.3f ns", check_name[i], last_unknown[i]);
      end
    end
    for (int i = 0; i < used; i++) begin
      $display("CHECK %-58s samples %7d unknown %0d", check_name[i], check_samples[i], check_unknown[i]);
      unknown_total += check_unknown[i];
      sampled_total += check_samples[i];
      if (check_name[i] != "" && check_samples[i] == 0) begin
        $display("FOURSTATE FAIL %s was never sampled", check_name[i]);
        unknown_total++;
      end
    end
    if (gates_unknown > 0) begin
      $display("FOURSTATE X %0d clock gates had an unknown enable", gates_unknown);
    end
    $display("pixels %0d of %0d, tile beats %0d of %0d, %0d core cycles", u_pixels.received, u_pixels.total,
             u_tiles.accepted, u_tiles.count, core_cycle);
    if (u_pixels.received != u_pixels.total || !u_tiles.done()) begin
      $display("FOURSTATE FAIL the case did not run to its end");
      unknown_total++;
    end
    if (failures != 0) begin
      $display("FOURSTATE FAIL %0d bench failures", failures);
    end
    if (unknown_total == 0 && failures == 0 && sampled_total > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d unknown samples", unknown_total);
    end
    $finish;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    int status;

    u_ring.write(address, value, 1'b0, status);
    if (status != STATUS_OK) begin
      fail($sformatf("write of %h to register %h answered %s", value, address, status_name(status)));
    end
  endtask

  // Waits for the pixels to be received, or with tiles set, the beats to be taken.
  task automatic wait_for(input string what, input bit tiles, input int target, input int limit);
    int waited;
    int counter;

    waited = 0;
    counter = tiles ? u_tiles.accepted : u_pixels.received;
    while (counter < target) begin
      @(negedge clk);
      waited++;
      counter = tiles ? u_tiles.accepted : u_pixels.received;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for %s (%0d of %0d)", what, counter, target));
        finish_run();
      end
    end
  endtask

  initial begin
    string folder;
    logic [15:0] id;
    int status;

    void'($value$plusargs("case=%s", case_name));

    // Both resets fall after time 0 and are held as in the main testbench.
    #0.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    core_release = $realtime;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = $realtime;

    fork
      begin
        repeat (settle_cycles) @(negedge clk);
        core_checks = 1'b1;
      end
      begin
        repeat (settle_cycles) @(negedge ring_clk);
        ring_checks = 1'b1;
      end
    join
    repeat (idle_cycles) @(negedge clk);

    // Revision from the ID register picks the expected pixels.
    u_ring.access(RING_READ, REG_ID, 16'h0000, 1'b0, status, id);
    if (status != STATUS_OK || unknown(id)) begin
      fail($sformatf("ID read answered %s with %h", status_name(status), id));
      finish_run();
    end
    folder = {"tests/cases/", case_name, "/"};
    foreach (meta[i]) begin
      meta[i] = '1;
    end
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "config.hex"}, config_writes);
    if (meta[META_STREAM_WRITES] != 32'd0 || meta[META_WRITES] > CONFIG_DEPTH) begin
      fail($sformatf("case %s: meta.hex could not be read", case_name));
      finish_run();
    end
    u_tiles.load({folder, "stream.hex"}, int'(meta[META_BEATS]));
    u_pixels.load({folder, (id[3:0] == 4'd0) ? "expect_base.hex" : "expect_final.hex"}, int'(meta[META_PIXELS]));
    $display("ID %h, case %s: %0d beats, %0d pixels", id, case_name, meta[META_BEATS], meta[META_PIXELS]);

    for (int i = 0; i < int'(meta[META_WRITES]); i++) begin
      write_register(config_writes[i][23:16], config_writes[i][15:0]);
    end
    u_pixels.set_pattern(READY_LIGHT, 0, 32'd1);
    u_tiles.limit = u_tiles.count;

    wait_for("the last pixel", 1'b0, u_pixels.total, 20 * u_pixels.total + 20000);
    wait_for("the last tile beat", 1'b1, u_tiles.count, 5000);
    repeat (idle_cycles) @(negedge clk);
    finish_run();
  end

endmodule
