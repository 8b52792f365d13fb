// Edge-blend weights of one eye: 128 - (d >> kh) toward each needed neighbour, else 0
module resolve_edge_weights (
  input  logic        need_x,
  input  logic        need_y,
  input  logic [1:0]  home_density,
  input  logic [11:0] distance_x,
  input  logic [11:0] distance_y,
  output logic [7:0]  weight_x,
  output logic [7:0]  weight_y
);

  logic [6:0] scaled_x;
  logic [6:0] scaled_y;

  // a needed neighbour has a scaled distance below 128; density code 3 never
  // reaches here, and shifts like quarter
  assign scaled_x = 7'(distance_x >> ((home_density == 2'd3) ? 2'd2 : home_density));
  assign scaled_y = 7'(distance_y >> ((home_density == 2'd3) ? 2'd2 : home_density));

  assign weight_x = need_x ? (8'd128 - {1'b0, scaled_x}) : 8'd0;
  assign weight_y = need_y ? (8'd128 - {1'b0, scaled_y}) : 8'd0;

endmodule
