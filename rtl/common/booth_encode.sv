// Radix-4 recoding of an 8-bit weight read as a signed number
module booth_encode (
  input  logic [7:0] weight,
  output logic [3:0] one,
  output logic [3:0] two,
  output logic [3:0] negative
);

  logic [8:0] bits;

  assign bits = {weight, 1'b0};

  // digit k = -2 bits[2k+2] + bits[2k+1] + bits[2k]
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      one[k] = bits[2*k+1] ^ bits[2*k];
      two[k] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      negative[k] = bits[2*k+2];
    end
  end

endmodule
