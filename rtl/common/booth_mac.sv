// Multiply-add in carry-save form, with sum + carry equal to 256 addend + weight *
// multiplicand + CONSTANT modulo 2^OUT_BITS. The weight comes in as four radix-4 digits,
// so there are four partial product rows. Their sign extension is replaced by an inverted
// sign bit and a constant, and the rows are reduced in three carry-save levels. The
// multiplicand must not be the most negative value of its width, whose doubled negation
// would not fit a row.
module booth_mac #(
  parameter int DATA_BITS = 13,
  parameter int ADDEND_BITS = 12,
  parameter int OUT_BITS = 21,
  parameter logic [OUT_BITS-1:0] CONSTANT = '0
) (
  input  logic [3:0]             one,
  input  logic [3:0]             two,
  input  logic [3:0]             negative,
  input  logic [DATA_BITS-1:0]   multiplicand,
  input  logic [ADDEND_BITS-1:0] addend,
  output logic [OUT_BITS-1:0]    sum,
  output logic [OUT_BITS-1:0]    carry
);

  function automatic logic [OUT_BITS-1:0] row_constant();
    logic [OUT_BITS-1:0] total;
    total = CONSTANT;
    for (int k = 0; k < 4; k++) begin
      total = total - (OUT_BITS'(1) << (DATA_BITS + 2 * k));
    end
    return total;
  endfunction

  localparam logic [OUT_BITS-1:0] ROW_CONSTANT = row_constant();

  logic [DATA_BITS:0]  extended;
  logic [OUT_BITS-1:0] partial [4];
  logic [OUT_BITS-1:0] addend_row;

  assign extended = {multiplicand[DATA_BITS-1], multiplicand};

  // partial products
  for (genvar k = 0; k < 4; k++) begin : g_partial
    logic [DATA_BITS:0] magnitude;
    logic [DATA_BITS:0] signed_row;

    assign magnitude = ({(DATA_BITS+1){one[k]}} & extended) | ({(DATA_BITS+1){two[k]}} & {extended[DATA_BITS-1:0], 1'b0});
    assign signed_row = magnitude ^ {(DATA_BITS+1){negative[k]}};
    assign partial[k] = OUT_BITS'({~signed_row[DATA_BITS], signed_row[DATA_BITS-1:0]}) << (2 * k);
  end

  // the addend row is empty below bit 8, which takes the +1 of each negated row
  assign addend_row = (OUT_BITS'(addend) << 8) | OUT_BITS'({negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]});

  // reduction
  logic [OUT_BITS-1:0] sum_a;
  logic [OUT_BITS-1:0] carry_a;
  logic [OUT_BITS-1:0] sum_b;
  logic [OUT_BITS-1:0] carry_b;
  logic [OUT_BITS-1:0] sum_c;
  logic [OUT_BITS-1:0] carry_c;

  carry_save_adder #(.WIDTH(OUT_BITS)) u_level_1a (
    .a       (partial[0]),
    .b       (partial[1]),
    .c       (partial[2]),
    .carry_in(1'b0),
    .sum     (sum_a),
    .carry   (carry_a)
  );

  carry_save_adder #(.WIDTH(OUT_BITS)) u_level_1b (
    .a       (partial[3]),
    .b       (addend_row),
    .c       (ROW_CONSTANT),
    .carry_in(1'b0),
    .sum     (sum_b),
    .carry   (carry_b)
  );

  carry_save_adder #(.WIDTH(OUT_BITS)) u_level_2 (
    .a       (sum_a),
    .b       (carry_a),
    .c       (sum_b),
    .carry_in(1'b0),
    .sum     (sum_c),
    .carry   (carry_c)
  );

  carry_save_adder #(.WIDTH(OUT_BITS)) u_level_3 (
    .a       (sum_c),
    .b       (carry_c),
    .c       (carry_b),
    .carry_in(1'b0),
    .sum     (sum),
    .carry   (carry)
  );

endmodule
