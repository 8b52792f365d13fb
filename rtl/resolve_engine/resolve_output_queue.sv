// Output queue and pixel port of the resolve engine.
// Every pixel in flight holds a credit from issue until it leaves the queue, and the
// queue has one entry per credit, so a low pix_ready stops the walker without losing
// a sample. The queue is deep enough for the whole loop from issue to credit return.
module resolve_output_queue #(
  parameter int DEPTH = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_sof,
  input  logic        push_last,
  input  logic [63:0] push_word,

  input  logic        issue,
  output logic        credit_available,

  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic        pix_sof,
  output logic        pix_last,
  input  logic        pix_ready
);

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int POINTER_BITS = bits_for(DEPTH);
  localparam int COUNT_BITS = bits_for(DEPTH + 1);

  logic                    ready_q;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   occupancy;
  logic [COUNT_BITS-1:0]   credits;
  logic                    pop;

  assign pop = ready_q && (occupancy != '0);
  assign credit_available = (credits != '0);

  // pointers, occupancy and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      credits <= COUNT_BITS'(DEPTH);
    end else begin
      ready_q <= pix_ready;
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      occupancy <= occupancy + COUNT_BITS'(push) - COUNT_BITS'(pop);
      credits <= credits - COUNT_BITS'(issue) + COUNT_BITS'(pop);
    end
  end

  // entries, each written through its own clock gate
  logic [DEPTH-1:0][65:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    perentie_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((push && (write_pointer == POINTER_BITS'(index))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [65:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {push_sof, push_last, push_word};
    end

    assign entry[index] = stored;
  end

  // pixel port
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= pop;
    end
  end

  perentie_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pop || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {pix_sof, pix_last, pix_data} <= entry[read_pointer];
  end

  // The checks below start once a reset has been seen. A 32-bit pattern keeps a random power-up
  // state from arming them; synthesis drops the register, since only assertions read it.
  localparam logic [31:0] CHECKS_ARMED = 32'h5A5A_A5A5;
  logic [31:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  // credits bound the pixels in flight, so a push always finds a free entry
  always_ff @(posedge clk) begin
    if (rst_n && (checks_armed == CHECKS_ARMED)) begin
      assert (!push || (occupancy != COUNT_BITS'(DEPTH)) || pop);
    end
  end

endmodule
