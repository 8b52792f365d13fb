// Clamps one axis of a footprint into the tile and gives the weight of its odd tap
module tap_clamp
  import perentie_pkg::*;
(
  input  logic [5:0] coordinate,
  input  logic [7:0] fraction,
  input  logic [1:0] density,
  output logic [3:0] first,
  output logic [8:0] odd_weight
);

  logic [3:0] last;
  logic [3:0] near;
  logic [7:0] far_weight;
  logic       below;
  logic       above;

  always_comb begin
    case (density)
      DENSITY_FULL: last = 4'd15;
      DENSITY_HALF: last = 4'd7;
      default:      last = 4'd3;
    endcase
  end

  assign below = coordinate[5];
  assign above = !below && (coordinate[4:0] >= {1'b0, last});

  // A tap outside the tile passes its weight to the edge texel. We express
  // that as a zero weight on the far tap, with the edge texel as the near one.
  assign near = below ? 4'd0 : (above ? last : coordinate[3:0]);
  assign far_weight = (below || above) ? 8'd0 : fraction;
  assign first = above ? last - 4'd1 : near;

  // the filter works from the even tap, so the weight moves to the odd one
  assign odd_weight = near[0] ? 9'd256 - {1'b0, far_weight} : {1'b0, far_weight};

endmodule
