// Decode curve of one colour channel. Each of the eight segments of 32 codes
// rises by a slope that is the sum or difference of two powers of two, so
// the curve takes a knot and two shifted copies of the offset, and no multiply.
module texel_linearize
  import perentie_rev_pkg::DECODE_KNOT;
(
  input  logic [7:0]  code,
  output logic [11:0] value
);

  logic [2:0]  segment;
  logic [4:0]  offset;
  logic [11:0] knot;
  logic [11:0] major;
  logic [11:0] minor;
  logic        subtract;

  assign segment = code[7:5];
  assign offset = code[4:0];

  // slopes 2, 5, 8, 12, 17, 24, 28, 33 per code
  always_comb begin
    knot = '0;
    for (int n = 0; n < 8; n++) begin
      if (segment == 3'(n)) begin
        knot = 12'(DECODE_KNOT[n]);
      end
    end
    major = '0;
    minor = '0;
    subtract = 1'b0;
    case (segment)
      3'd0: begin
        major = 12'(offset) << 1;
      end
      3'd1: begin
        major = 12'(offset) << 2;
        minor = 12'(offset);
      end
      3'd2: begin
        major = 12'(offset) << 3;
      end
      3'd3: begin
        major = 12'(offset) << 3;
        minor = 12'(offset) << 2;
      end
      3'd4: begin
        major = 12'(offset) << 4;
        minor = 12'(offset);
      end
      3'd5: begin
        major = 12'(offset) << 4;
        minor = 12'(offset) << 3;
      end
      3'd6: begin
        major = 12'(offset) << 5;
        minor = 12'(offset) << 2;
        subtract = 1'b1;
      end
      default: begin
        major = 12'(offset) << 5;
        minor = 12'(offset);
      end
    endcase
  end

  assign value = subtract ? knot + major - minor : knot + major + minor;

  // the slopes above must follow the knots
  for (genvar n = 0; n < 8; n++) begin : g_slope_check
    localparam int RISE = int'(DECODE_KNOT[n+1]) - int'(DECODE_KNOT[n]);
    localparam int SLOPE = (n == 0) ? 2 : (n == 1) ? 5 : (n == 2) ? 8 : (n == 3) ? 12 :
                           (n == 4) ? 17 : (n == 5) ? 24 : (n == 6) ? 28 : 33;
    if (RISE != 32 * SLOPE) begin : g_mismatch
      $error("decode knots and slopes disagree");
    end
  end

endmodule
