// Pixel egress queue: an output register and five entries behind it.
// The resolve engine registers pix_ready and its pixel output, so a change of ready takes
// two cycles to show at the queue input. Ready is therefore held high only while at most
// three of the six entries are full, which leaves room for the beats already on their way.
module tbr_pixel_egress
  import perentie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from u_resolve
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sof,
  input  logic        in_last,
  output logic        in_ready,

  // pixel stream
  output logic        pix_tvalid,
  input  logic        pix_tready,
  output logic [63:0] pix_tdata,
  output logic [0:0]  pix_tuser,
  output logic        pix_tlast
);

  localparam int BACK_DEPTH = EGRESS_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BACK_DEPTH);
  localparam int READY_LIMIT = EGRESS_DEPTH / 2;

  logic [65:0]             queue [BACK_DEPTH];
  logic [65:0]             incoming;
  logic [65:0]             out_beat;
  logic                    out_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   back_count;
  logic [POINTER_BITS+1:0] total_next;
  logic                    out_free;
  logic                    from_queue;
  logic                    from_input;
  logic                    push;
  logic                    ready;

  assign incoming = {in_last, in_sof, in_data};

  // The output register refills from the queue first and from the input only when the
  // queue is empty, which keeps beats in order.
  assign out_free = !out_valid || pix_tready;
  assign from_queue = out_free && (back_count != '0);
  assign from_input = out_free && (back_count == '0) && in_valid;
  assign push = in_valid && !from_input;

  // Back entries. The entry under the write pointer loads every input beat, also one that goes
  // straight to the output register, because the ready limit keeps that entry free whenever a beat
  // arrives and only a push moves the pointer. Its clock gate thus never waits on pix_tready.
  for (genvar k = 0; k < BACK_DEPTH; k++) begin : g_entry
    logic gated_clk;

    perentie_clock_gate u_gate (
      .clk        (clk),
      .enable     ((in_valid && (write_pointer == POINTER_BITS'(k))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [65:0] value;

    always_ff @(posedge gated_clk) begin
      value <= incoming;
    end

    assign queue[k] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      back_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BACK_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_queue) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BACK_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !from_queue) begin
        back_count <= back_count + 1'b1;
      end else if (from_queue && !push) begin
        back_count <= back_count - 1'b1;
      end
    end
  end

  // Output register. It has no clock gate, because its load depends on pix_tready, which arrives
  // late in the cycle.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat <= from_queue ? queue[read_pointer] : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= from_queue || from_input;
    end
  end

  // ready to the resolve engine, from the occupancy after this edge
  always_comb begin
    total_next = (POINTER_BITS+2)'(back_count) + (POINTER_BITS+2)'(out_valid);
    if (in_valid) begin
      total_next = total_next + 1'b1;
    end
    if (out_valid && pix_tready) begin
      total_next = total_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= total_next <= (POINTER_BITS+2)'(READY_LIMIT);
    end
  end

  assign in_ready = ready;
  assign pix_tvalid = out_valid;
  assign pix_tdata = out_beat[63:0];
  assign pix_tuser = out_beat[64];
  assign pix_tlast = out_beat[65];

  // The checks below start once a reset has been seen. A 32-bit pattern keeps a random power-up
  // state from arming them; synthesis drops the register, since only assertions read it.
  localparam logic [31:0] CHECKS_ARMED = 32'h5A5A_A5A5;
  logic [31:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  // an input beat never lands on a full entry that is not leaving
  always_ff @(posedge clk) begin
    if (rst_n && (checks_armed == CHECKS_ARMED)) begin
      assert (!in_valid || (back_count != (POINTER_BITS+1)'(BACK_DEPTH)) || from_queue);
    end
  end

endmodule
