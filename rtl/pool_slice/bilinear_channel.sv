// Bilinear filter of one channel, from the four tap codes to the rounded 12-bit value.
// We filter the two rows first, a = 256 even + wx (odd - even), then the column,
// 256 a + wy (b - a), which is the interface formula regrouped around the even taps.
// Each weight is split into a bit that picks the starting texel or row, and a signed
// radix-4 part.
module bilinear_channel #(
  parameter bit LINEARIZE = 1'b0
) (
  input  logic        clk_prepared,
  input  logic        clk_lerp,
  input  logic        clk_sample,

  // cycle 4, taps in bank order with x parity in bit 0 and y parity in bit 1
  input  logic [7:0]  tap_code [4],
  input  logic        swap_x,

  // cycle 5
  input  logic [3:0]  x_one,
  input  logic [3:0]  x_two,
  input  logic [3:0]  x_negative,
  input  logic        swap_y,

  // cycle 6
  input  logic [3:0]  y_one,
  input  logic [3:0]  y_two,
  input  logic [3:0]  y_negative,

  output logic [11:0] value
);

  // channel values at 12 bits
  logic [11:0] tap_value [4];

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    if (LINEARIZE) begin : g_curve
      texel_linearize u_linearize (
        .code (tap_code[tap]),
        .value(tap_value[tap])
      );
    end else begin : g_widen
      assign tap_value[tap] = {tap_code[tap], tap_code[tap][7:4]};
    end
  end

  // row start and step (cycle 5)
  logic [11:0] row_start [2];
  logic [12:0] row_step [2];

  always_ff @(posedge clk_prepared) begin
    for (int row = 0; row < 2; row++) begin
      row_start[row] <= swap_x ? tap_value[2*row+1] : tap_value[2*row];
      row_step[row] <= {1'b0, tap_value[2*row+1]} - {1'b0, tap_value[2*row]};
    end
  end

  // both rows in carry-save form
  logic [20:0] row_sum [2];
  logic [20:0] row_carry [2];

  for (genvar row = 0; row < 2; row++) begin : g_row
    booth_mac #(
      .DATA_BITS  (13),
      .ADDEND_BITS(12),
      .OUT_BITS   (21)
    ) u_mac (
      .one         (x_one),
      .two         (x_two),
      .negative    (x_negative),
      .multiplicand(row_step[row]),
      .addend      (row_start[row]),
      .sum         (row_sum[row]),
      .carry       (row_carry[row])
    );
  end

  // b - a = b.sum + b.carry + ~a.sum + 1 + ~a.carry + 1, each +1 entering as a carry-in
  logic [20:0] difference_sum_a;
  logic [20:0] difference_carry_a;
  logic [20:0] difference_sum_b;
  logic [20:0] difference_carry_b;

  carry_save_adder #(.WIDTH(21)) u_difference_a (
    .a       (row_sum[1]),
    .b       (row_carry[1]),
    .c       (~row_sum[0]),
    .carry_in(1'b1),
    .sum     (difference_sum_a),
    .carry   (difference_carry_a)
  );

  carry_save_adder #(.WIDTH(21)) u_difference_b (
    .a       (difference_sum_a),
    .b       (difference_carry_a),
    .c       (~row_carry[0]),
    .carry_in(1'b1),
    .sum     (difference_sum_b),
    .carry   (difference_carry_b)
  );

  // column start and step (cycle 6)
  logic [19:0] column_start;
  logic [20:0] column_step;
  logic [19:0] start_sum;
  logic [19:0] start_carry;

  assign start_sum = swap_y ? row_sum[1][19:0] : row_sum[0][19:0];
  assign start_carry = swap_y ? row_carry[1][19:0] : row_carry[0][19:0];

  always_ff @(posedge clk_lerp) begin
    column_start <= start_sum + start_carry;
    column_step <= difference_sum_b + difference_carry_b;
  end

  // column filter and rounding, registered for cycle 7
  logic [27:0] total_sum;
  logic [27:0] total_carry;
  logic [11:0] rounded;

  booth_mac #(
    .DATA_BITS  (21),
    .ADDEND_BITS(20),
    .OUT_BITS   (28),
    .CONSTANT   (28'd32768)
  ) u_column_mac (
    .one         (y_one),
    .two         (y_two),
    .negative    (y_negative),
    .multiplicand(column_step),
    .addend      (column_start),
    .sum         (total_sum),
    .carry       (total_carry)
  );

  assign rounded = 12'((total_sum + total_carry) >> 16);

  always_ff @(posedge clk_sample) begin
    value <= rounded;
  end

endmodule
