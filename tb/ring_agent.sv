// Register ring master and monitor on ring_clk
`timescale 1ns/1ps
module ring_agent
  import perentie_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int SLOTS = 32;
  localparam longint DELAY = longint'(NODE_DELAY);

  // what the node must do to a byte on its way through
  localparam int ROLE_PASS = 0;
  localparam int ROLE_HOP = 1;
  localparam int ROLE_HEADER = 2;
  localparam int ROLE_ANY = 3;

  longint cycle = 0;
  int since_release = 0;
  int resets = 0;
  int role = ROLE_PASS;
  longint next_allowed = 0;
  int spacing = 1;
  logic [31:0] noise = 32'h0BAD_CAFE;

  bit         expect_valid [SLOTS];
  bit         expect_optional [SLOTS];
  logic [7:0] expect_data [SLOTS];
  logic [7:0] expect_mask [SLOTS];
  logic [7:0] seen_data [SLOTS];
  bit         seen_valid [SLOTS];

  event sampled;

  function automatic logic [4:0] slot_of(input longint ring_cycle);
    return 5'(ring_cycle % longint'(SLOTS));
  endfunction

  // Every byte leaves exactly NODE_DELAY edges after it was sampled, so the
  // monitor checks ring_out on every edge against what went in.
  always @(posedge ring_clk) begin
    logic [4:0] slot;
    logic [4:0] due;
    logic [7:0] wanted;
    bit skip;

    cycle++;
    slot = slot_of(cycle);
    seen_data[slot] = ring_out_data;
    seen_valid[slot] = ring_out_valid;

    // An optional byte may have been dropped by a ring reset. With nothing
    // due, the edge shows what the output flops held before the reset.
    skip = expect_optional[slot] && (!ring_out_valid || !expect_valid[slot]);
    if (!skip && ring_out_valid != expect_valid[slot]) begin
      fail($sformatf("ring_out_valid %b at ring cycle %0d, expected %b", ring_out_valid, cycle,
                     expect_valid[slot]));
    end else if (!skip && ring_out_valid &&
                 ((ring_out_data ^ expect_data[slot]) & expect_mask[slot]) != 8'd0) begin
      fail($sformatf("ring_out byte %h at ring cycle %0d, expected %h under mask %h", ring_out_data, cycle,
                     expect_data[slot], expect_mask[slot]));
    end
    expect_valid[slot] = 1'b0;
    expect_optional[slot] = 1'b0;

    // The node is in reset while ring_rst_n is low and on the two edges of
    // the synchronizer after release, and drops what it samples then.
    if (ring_in_valid && ring_rst_n && since_release >= 2) begin
      due = slot_of(cycle + DELAY);
      wanted = ring_in_data;
      expect_mask[due] = 8'hFF;
      case (role)
        ROLE_HOP: wanted[5:0] = ring_in_data[5:0] - 6'd1;
        ROLE_HEADER: begin
          wanted = {RING_RESPONSE, 6'd0};
          expect_mask[due] = 8'hC0;
        end
        ROLE_ANY: expect_mask[due] = 8'h00;
        default: ;
      endcase
      expect_valid[due] = 1'b1;
      expect_data[due] = wanted;
    end else if (ring_in_valid) begin
      note($sformatf("ring byte %h sampled while the node is in reset", ring_in_data));
    end

    if (!ring_rst_n) begin
      since_release = 0;
    end else if (since_release < 3) begin
      since_release++;
    end
    ->sampled;
  end

  // The node drops everything it holds. The byte due at the next edge left its
  // flop before the reset arrived, so it may still be seen there.
  always @(negedge ring_rst_n) begin
    resets++;
    for (int i = 0; i < SLOTS; i++) begin
      if (5'(i) == slot_of(cycle + 1)) begin
        expect_optional[i] = 1'b1;
      end else begin
        expect_valid[i] = 1'b0;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(sampled);
    end
  endtask

  // A byte is driven at the falling edge, or at once when the caller has
  // placed itself just ahead of the rising edge that must sample it.
  task automatic drive(input logic [7:0] data, input int byte_role, input bit at_once);
    if (!at_once) begin
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b1;
    ring_in_data = data;
    role = byte_role;
  endtask

  task automatic idle();
    @(negedge ring_clk);
    noise = next_random(noise);
    ring_in_valid = 1'b0;
    ring_in_data = noise[7:0];
    role = ROLE_PASS;
  endtask

  // Sends a packet, or its first bytes when length is below 4. The header's
  // sampling edge is returned.
  task automatic send_packet(input logic [1:0] kind, input logic [5:0] field, input logic [7:0] address,
                             input logic [15:0] data, input int length, input bit at_once,
                             input bit keep_valid, output longint header_cycle);
    logic [7:0] bytes [4];
    int roles [4];

    bytes[0] = {kind, field};
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    for (int i = 0; i < 4; i++) begin
      roles[i] = ROLE_PASS;
    end
    if (length == 4 && (kind == RING_READ || kind == RING_WRITE)) begin
      if (field != 6'd0) begin
        roles[0] = ROLE_HOP;
      end else begin
        roles[0] = ROLE_HEADER;
        if (kind == RING_READ) begin
          roles[2] = ROLE_ANY;
          roles[3] = ROLE_ANY;
        end
      end
    end

    for (int i = 0; i < length; i++) begin
      drive(bytes[i], roles[i], at_once && i == 0);
      if (i == 0) begin
        header_cycle = cycle + 1;
      end
    end
    if (!keep_valid) begin
      idle();
    end
  endtask

  // status and data of the response to the packet sampled at header_cycle
  task automatic collect(input longint header_cycle, input int resets_before, output int status,
                         output logic [15:0] read_data);
    logic [4:0] first;

    wait_until(header_cycle + DELAY + 3);
    first = slot_of(header_cycle + DELAY);
    read_data = {seen_data[slot_of(header_cycle + DELAY + 2)], seen_data[slot_of(header_cycle + DELAY + 3)]};
    status = int'(seen_data[first][5:0]);
    if (resets != resets_before) begin
      status = NO_RESPONSE;
    end else if (!seen_valid[first]) begin
      status = NO_RESPONSE;
      fail($sformatf("no response to the packet sampled at ring cycle %0d", header_cycle));
    end else if (status > STATUS_NO_REGISTER) begin
      fail($sformatf("response status %0d is not defined", status));
    end
    next_allowed = header_cycle + DELAY + 4 + longint'(spacing);
  endtask

  // one access to this node, after the response to the previous one
  task automatic access(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data,
                        input bit at_once, output int status, output logic [15:0] read_data);
    longint header_cycle;
    int resets_before;

    if (!at_once) begin
      wait_until(next_allowed);
    end
    resets_before = resets;
    send_packet(kind, 6'd0, address, data, 4, at_once, 1'b0, header_cycle);
    collect(header_cycle, resets_before, status, read_data);
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data, input bit at_once,
                       output int status);
    logic [15:0] echo;

    access(RING_WRITE, address, data, at_once, status, echo);
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    for (int i = 0; i < SLOTS; i++) begin
      expect_valid[i] = 1'b0;
      expect_optional[i] = 1'b0;
      expect_data[i] = 8'd0;
      expect_mask[i] = 8'd0;
      seen_data[i] = 8'd0;
      seen_valid[i] = 1'b0;
    end
  end

endmodule
