// Two-stage linear interpolation: 256 base + weight * difference, weight 0 to 128.
// The first stage reduces the partial products to a sum and a carry row, so no carry
// chain shares a cycle with a product, and the second stage adds the two. In the rows
// the signed difference is its low bits less the sign times 2^BASE_BITS, and that
// second term is one row of inverted weight bits plus a carry into bit 0. All sums are
// taken modulo 2^(BASE_BITS + 8), where the result is known to lie.
module resolve_lerp #(
  parameter int BASE_BITS = 12,
  parameter bit ROUND = 1'b0
) (
  input  logic                      stage_1_clk,
  input  logic                      stage_2_clk,
  input  logic [BASE_BITS-1:0]      base,
  input  logic [BASE_BITS:0]        difference,
  input  logic [7:0]                weight,
  output logic [BASE_BITS+7:0]      result
);

  localparam int WIDTH = BASE_BITS + 8;
  localparam logic [WIDTH-1:0] ROUNDING = ROUND ? WIDTH'(32768) : '0;

  // rows and compression levels
  localparam int ROWS = ROUND ? 11 : 10;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // partial product rows
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] row;
  logic                                 negative;

  assign negative = difference[BASE_BITS];
  assign row[0][0] = {base, 7'd0, negative};
  assign row[0][1] = negative ? {~weight, {BASE_BITS{1'b1}}} : '0;

  for (genvar index = 0; index < 8; index++) begin : g_partial
    assign row[0][2 + index] = weight[index] ? (WIDTH'(difference[BASE_BITS-1:0]) << index) : '0;
  end

  if (ROUND) begin : g_round
    assign row[0][10] = ROUNDING;
  end

  // three-to-two compression, level by level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = row[level][3 * group];
      assign b = row[level][3 * group + 1];
      assign c = row[level][3 * group + 2];
      assign row[level + 1][2 * group] = a ^ b ^ c;
      assign row[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
      assign row[level + 1][2 * GROUPS + rest - 3 * GROUPS] = row[level][rest];
    end

    for (genvar unused = OUTPUTS; unused < ROWS; unused++) begin : g_unused
      assign row[level + 1][unused] = '0;
    end
  end

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge stage_1_clk) begin
    sum_row <= row[LEVELS][0];
    carry_row <= row[LEVELS][1];
  end

  always_ff @(posedge stage_2_clk) begin
    result <= sum_row + carry_row;
  end

endmodule
