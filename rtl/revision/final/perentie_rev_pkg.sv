// Final drop: texels linearized ahead of the filter, re-encoded at the output
package perentie_rev_pkg;

  localparam logic [3:0] REVISION = 4'd1;
  localparam bit LINEARIZE = 1'b1;

  // approved transfer curve knots
  localparam logic [12:0] DECODE_KNOT [9] = '{13'd0, 13'd59, 13'd210, 13'd479, 13'd884,
                                              13'd1440, 13'd2159, 13'd3052, 13'd4129};
  localparam logic [10:0] ENCODE_KNOT [10] = '{11'd0, 11'd82, 11'd113, 11'd155, 11'd212,
                                               11'd290, 11'd398, 11'd545, 11'd747, 11'd1042};

endpackage
