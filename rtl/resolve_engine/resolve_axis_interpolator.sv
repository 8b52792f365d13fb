// Mesh interpolation of one source axis of one eye.
// The bilinear sum S(a, b) = 1024 V00 + 32 a dX + 32 b dY + a b D is stepped
// exactly: a grows by 2 along a row and b by 2 down the tile. A nine-step sequence on
// one adder turns the fetched corners into the next tile's start values while the
// current tile runs. S stays below 2^26, so modulo-2^26 arithmetic is exact.
module resolve_axis_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] vertex,
  input  logic [1:0]  vertex_index,
  input  logic        vertex_strobe,

  input  logic        setup_active,
  input  logic [5:0]  setup_step,

  input  logic        tile_select,
  input  logic        tile_load,
  input  logic        pixel_step,
  input  logic        row_end,
  input  logic        advance,

  input  logic [19:0] position_max,
  input  logic [7:0]  tile_last,

  output logic [19:0] position,
  output logic [7:0]  centre_tile
);

  // corners, each behind its own gate
  logic [3:0][15:0] corner;

  for (genvar index = 0; index < 4; index++) begin : g_corner
    logic corner_clk;

    perentie_clock_gate u_corner_gate (
      .clk        (clk),
      .enable     ((vertex_strobe && (vertex_index == 2'(index))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (corner_clk)
    );

    logic [15:0] stored;

    always_ff @(posedge corner_clk) begin
      stored <= vertex;
    end

    assign corner[index] = stored;
  end

  logic [25:0] corner_00;
  logic [25:0] corner_10;
  logic [25:0] corner_01;
  logic [25:0] corner_11;

  assign corner_00 = {10'd0, corner[0]};
  assign corner_10 = {10'd0, corner[1]};
  assign corner_01 = {10'd0, corner[2]};
  assign corner_11 = {10'd0, corner[3]};

  // setup sequence: each step registers its operands in its first cycle, adds the low
  // halves in its second and the high halves with that carry in its third, of four
  logic [25:0] next_start;
  logic [25:0] next_step_a;
  logic [25:0] next_step_b;
  logic [25:0] next_cross;
  logic [25:0] operand_a;
  logic [25:0] operand_b;
  logic        subtract;
  logic [25:0] held_a;
  logic [25:0] held_b;
  logic        held_subtract;
  logic [25:0] setup_sum;
  logic [3:0]  step;
  logic [1:0]  phase;
  logic        operand_clk;

  assign step = setup_step[5:2];
  assign phase = setup_step[1:0];

  always_comb begin
    operand_a = next_start;
    operand_b = next_cross;
    subtract = 1'b0;
    case (step)
      4'd0: begin
        operand_a = corner_10;
        operand_b = corner_00;
        subtract = 1'b1;
      end
      4'd1: begin
        operand_a = corner_01;
        operand_b = corner_00;
        subtract = 1'b1;
      end
      4'd2: begin
        operand_a = corner_11;
        operand_b = corner_01;
        subtract = 1'b1;
      end
      4'd3: begin
        operand_a = next_cross;
        operand_b = next_step_a;
        subtract = 1'b1;
      end
      4'd4: begin
        operand_a = next_step_a;
        operand_b = next_step_b;
      end
      4'd5: begin
        operand_a = next_start << 5;
        operand_b = next_cross;
      end
      4'd6: begin
        operand_a = next_start;
        operand_b = corner_00 << 10;
      end
      4'd7: begin
        operand_a = next_step_a << 6;
        operand_b = next_cross << 1;
      end
      default: begin
        operand_a = next_step_b << 6;
        operand_b = next_cross << 1;
      end
    endcase
  end

  perentie_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     ((setup_active && (phase == 2'd0)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    held_a <= operand_a;
    held_b <= subtract ? ~operand_b : operand_b;
    held_subtract <= subtract;
  end

  logic [12:0] low_sum;
  logic        low_carry;
  logic        low_clk;

  perentie_clock_gate u_low_gate (
    .clk        (clk),
    .enable     ((setup_active && (phase == 2'd1)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    {low_carry, low_sum} <= {1'b0, held_a[12:0]} + {1'b0, held_b[12:0]} + {13'd0, held_subtract};
  end

  assign setup_sum = {held_a[25:13] + held_b[25:13] + {12'd0, low_carry}, low_sum};

  // dX, dY and D first, then S(1,1) = 1024 V00 + 32 (dX + dY) + D and the two steps
  logic [3:0] setup_write;
  logic [3:0] setup_clk;

  assign setup_write[0] = setup_active && (phase == 2'd2) && ((step == 4'd0) || (step == 4'd7));
  assign setup_write[1] = setup_active && (phase == 2'd2) && ((step == 4'd1) || (step == 4'd8));
  assign setup_write[2] = setup_active && (phase == 2'd2) && ((step == 4'd2) || (step == 4'd3));
  assign setup_write[3] = setup_active && (phase == 2'd2) && (step >= 4'd4) && (step <= 4'd6);

  for (genvar index = 0; index < 4; index++) begin : g_setup
    perentie_clock_gate u_setup_gate (
      .clk        (clk),
      .enable     (setup_write[index] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (setup_clk[index])
    );
  end

  always_ff @(posedge setup_clk[0]) begin
    next_step_a <= setup_sum;
  end

  always_ff @(posedge setup_clk[1]) begin
    next_step_b <= setup_sum;
  end

  always_ff @(posedge setup_clk[2]) begin
    next_cross <= setup_sum;
  end

  always_ff @(posedge setup_clk[3]) begin
    next_start <= setup_sum;
  end

  // centre tile of the display tile, for its descriptor window
  logic [7:0] corner_tile;

  assign corner_tile = 8'(({2'd0, corner[0]} + {2'd0, corner[1]} + {2'd0, corner[2]} + {2'd0, corner[3]}) >> 10);

  always_ff @(posedge setup_clk[0]) begin
    centre_tile <= (corner_tile > tile_last) ? tile_last : corner_tile;
  end

  // pixel accumulators; the row-end values are summed ahead, at least 15 steps early
  logic [25:0] row_start;
  logic [25:0] step_a;
  logic [25:0] step_b;
  logic [25:0] cross_4;
  logic [25:0] next_row;
  logic [25:0] next_step;
  logic        sum_clk;
  logic        row_clk;
  logic        tile_clk;

  perentie_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (tile_load || pixel_step || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  perentie_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (tile_load || (pixel_step && row_end) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  perentie_clock_gate u_tile_gate (
    .clk        (clk),
    .enable     (tile_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tile_clk)
  );

  // Each half-sum takes one step and the upper half takes the carry of the step
  // before, so both are exact from the second step after row_start or step_a changes.
  logic row_carry;
  logic step_carry;

  always_ff @(posedge sum_clk) begin
    {row_carry, next_row[12:0]} <= {1'b0, row_start[12:0]} + {1'b0, step_b[12:0]};
    next_row[25:13] <= row_start[25:13] + step_b[25:13] + {12'd0, row_carry};
    {step_carry, next_step[12:0]} <= {1'b0, step_a[12:0]} + {1'b0, cross_4[12:0]};
    next_step[25:13] <= step_a[25:13] + cross_4[25:13] + {12'd0, step_carry};
  end

  // the multiplexers follow tile_select, which is ready early, and the gates follow tile_load
  always_ff @(posedge row_clk) begin
    row_start <= tile_select ? next_start : next_row;
    step_a <= tile_select ? next_step_a : next_step;
  end

  always_ff @(posedge tile_clk) begin
    step_b <= next_step_b;
    cross_4 <= next_cross << 2;
  end

  // S is kept as two 13-bit halves and the carry between them, which is added into
  // the upper half one step late: S = (upper + carry) * 2^13 + lower
  logic [12:0] lower;
  logic [12:0] upper;
  logic        carry;

  always_ff @(posedge sum_clk) begin
    if (tile_select) begin
      {upper, lower} <= next_start;
      carry <= 1'b0;
    end else if (row_end) begin
      {upper, lower} <= next_row;
      carry <= 1'b0;
    end else begin
      {carry, lower} <= {1'b0, lower} + {1'b0, step_a[12:0]};
      upper <= upper + step_a[25:13] + {12'd0, carry};
    end
  end

  // Clamp to the centres of the outermost source pixels. The comparisons work on the
  // two halves and the pending carry, beside the increment that resolves them.
  logic [12:0] limit_high;
  logic [12:0] limit_high_less;
  logic [6:0]  limit_low;
  logic [12:0] upper_resolved;
  logic [6:0]  fraction;
  logic        below;
  logic        above;
  logic        clamp_clk;

  always_ff @(posedge tile_clk) begin
    limit_high_less <= position_max[19:7] - 13'd1;
  end

  assign limit_high = position_max[19:7];
  assign limit_low = position_max[6:0];
  assign upper_resolved = upper + {12'd0, carry};
  assign fraction = lower[12:6];
  // after a downward step the upper half can read all ones with the carry pending,
  // which resolves to zero
  assign below = carry ? (upper == 13'h1fff) : (upper == 13'd0);
  assign above = carry ? ((upper != 13'h1fff) && ((upper > limit_high_less)
                                                  || ((upper == limit_high_less) && (fraction > limit_low))))
                       : ((upper > limit_high) || ((upper == limit_high) && (fraction > limit_low)));

  perentie_clock_gate u_clamp_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    if (below) begin
      position <= 20'd128;
    end else if (above) begin
      position <= position_max;
    end else begin
      position <= {upper_resolved, fraction};
    end
  end

endmodule
