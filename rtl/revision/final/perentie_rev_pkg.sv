// Final drop: texels linearized ahead of the filter, re-encoded at the output
package perentie_rev_pkg;

  localparam logic [3:0] REVISION = 4'd1;
  localparam bit LINEARIZE = 1'b1;

  // approved transfer curve knots
  localparam logic [12:0] DECODE_KNOT [9] = '{13'd0, 13'd64, 13'd224, 13'd480, 13'd864,
                                              13'd1408, 13'd2176, 13'd3072, 13'd4128};
  localparam logic [10:0] ENCODE_KNOT [10] = '{11'd0, 11'd82, 11'd113, 11'd155, 11'd212,
                                               11'd290, 11'd398, 11'd545, 11'd747, 11'd1042};

endpackage
