// Two-stage linear interpolation: 256 start + weight * difference, with the weight read as a
// signed byte. The caller passes the far value as start when the weight is 128, so that
// -128 stands for +128. Radix-4 digits give four partial product rows, reduced to a sum and
// a carry row in the first stage and added in the second.
module resolve_lerp #(
  parameter int BASE_BITS = 12,
  parameter bit ROUND = 1'b0
) (
  input  logic                      stage_1_clk,
  input  logic                      stage_2_clk,
  input  logic [BASE_BITS-1:0]      start,
  input  logic [BASE_BITS:0]        difference,
  input  logic [7:0]                weight,
  output logic [BASE_BITS+7:0]      result
);

  localparam int WIDTH = BASE_BITS + 8;

  logic [3:0]       one;
  logic [3:0]       two;
  logic [3:0]       negative;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  booth_encode u_encode (
    .weight  (weight),
    .one     (one),
    .two     (two),
    .negative(negative)
  );

  booth_mac #(
    .DATA_BITS  (BASE_BITS + 1),
    .ADDEND_BITS(BASE_BITS),
    .OUT_BITS   (WIDTH),
    .CONSTANT   (ROUND ? WIDTH'(32768) : '0)
  ) u_mac (
    .one         (one),
    .two         (two),
    .negative    (negative),
    .multiplicand(difference),
    .addend      (start),
    .sum         (sum),
    .carry       (carry)
  );

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge stage_1_clk) begin
    sum_row <= sum;
    carry_row <= carry;
  end

  always_ff @(posedge stage_2_clk) begin
    result <= sum_row + carry_row;
  end

endmodule
