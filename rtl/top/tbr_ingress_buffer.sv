// Tile stream input register and skid entry, with tile_tready from a flop
module tbr_ingress_buffer
  import perentie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tile_tvalid,
  output logic         tile_tready,
  input  logic [127:0] tile_tdata,
  input  logic [23:0]  tile_tuser,
  input  logic         tile_tlast,

  // configuration registers, sampled with every beat as the port takes it
  input  logic [11:0]  reg_src_width,
  input  logic [11:0]  reg_src_height,
  input  logic [7:0]   reg_dst_tiles_x,
  input  logic [7:0]   reg_dst_tiles_y,

  input  logic         stop,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [1:0]   head_kind,
  output logic         head_first,
  output logic         head_eye,
  output logic [7:0]   head_x,
  output logic [7:0]   head_y,
  output logic [1:0]   head_density,
  output logic         head_last
);

  localparam int BEAT_BITS = 151;
  localparam int ENTRY_BITS = BEAT_BITS + 40;

  logic [ENTRY_BITS-1:0] entry [2];
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  ready;
  logic                  push;
  logic                  take;

  // Entry layout: configuration sample, tlast, density, y, x, eye, first, kind, data (reserved
  // TUSER bits dropped). Every entry also takes the configuration registers (SRC_WIDTH,
  // SRC_HEIGHT, DST_TILES_X, DST_TILES_Y, high to low) as they stand when the port takes its beat.
  // A FRAME's data is unused, so on a beat that starts a FRAME command (kind FRAME, first set) the
  // head hands that sample on in data bits [39:0], and the command unit loads the frame's
  // configuration from there. Every other beat keeps its data as sent.
  logic [39:0] config_sample;
  logic        head_starts_frame;

  assign config_sample = {reg_src_width, reg_src_height, reg_dst_tiles_x, reg_dst_tiles_y};
  assign incoming = {config_sample, tile_tlast, tile_tuser[21:0], tile_tdata};

  assign push = tile_tvalid && ready;
  assign take = pop && (count != 2'd0);

  // Storage. The entry under the write pointer loads on every edge with tile_tready high, beat or
  // not, because it is free then and only a push moves the pointer. Its clock gate thus never waits
  // on tile_tvalid, which arrives late in the cycle.
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic gated_clk;

    perentie_clock_gate u_gate (
      .clk        (clk),
      .enable     ((ready && (write_pointer == 1'(k))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= incoming;
    end

    assign entry[k] = value;
  end

  // pointers and occupancy
  always_comb begin
    count_next = count;
    if (push && !take) begin
      count_next = count + 2'd1;
    end else if (take && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
      // room for one more beat even if nothing leaves next cycle
      ready <= !stop && (count_next <= 2'd1);
    end
  end

  assign tile_tready = ready;

  // head of the buffer
  assign head = entry[read_pointer];
  assign head_valid = count != 2'd0;
  assign head_kind = head[129:128];
  assign head_first = head[130];
  assign head_starts_frame = (head_kind == CMD_FRAME) && head_first;
  assign head_data = {head[127:40],
                      head_starts_frame ? head[ENTRY_BITS-1:BEAT_BITS] : head[39:0]};
  assign head_eye = head[131];
  assign head_x = head[139:132];
  assign head_y = head[147:140];
  assign head_density = head[149:148];
  assign head_last = head[150];

  // The checks below start once a reset has been seen. A 32-bit pattern keeps a random power-up
  // state from arming them; synthesis drops the register, since only assertions read it.
  localparam logic [31:0] CHECKS_ARMED = 32'h5A5A_A5A5;
  logic [31:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  // the entry loaded while ready is never a full one
  always_ff @(posedge clk) begin
    if (rst_n && (checks_armed == CHECKS_ARMED)) begin
      assert (!ready || (count != 2'd2));
    end
  end

endmodule
