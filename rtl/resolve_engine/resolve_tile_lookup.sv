// Tile lookup of one eye: geometry stage G and lookup stage I.
// G splits the clamped source position into home tile, offset and neighbour
// distance. On the way into I the home tile and its neighbours are placed in the 3 x 3
// window of the pixel's display tile. At I the home descriptor gives the density kh,
// which decides the neighbours that need a sample, and the pixel is ready when every
// needed tile has a valid descriptor in the window. A needed tile outside the window
// recentres the window on the home tile.
module resolve_tile_lookup (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            advance,
  input  logic [19:0]     source_x,
  input  logic [19:0]     source_y,
  input  logic [7:0]      tile_x_last,
  input  logic [7:0]      tile_y_last,

  input  logic            geometry_parity,
  input  logic            lookup_valid,
  input  logic                 current_select,
  input  logic                 current_parity,
  input  logic [1:0][7:0]      centre_column,
  input  logic [1:0][7:0]      centre_row,
  input  logic [1:0][8:0]      ready,
  input  logic [1:0][8:0][1:0] density,
  input  logic [1:0][8:0][5:0] slot,

  output logic            recentre,
  output logic [7:0]      recentre_column,
  output logic [7:0]      recentre_row,
  output logic            tiles_ready,
  output logic            need_x,
  output logic            need_y,
  output logic [1:0]      home_density,
  output logic [3:0][1:0] tile_density,
  output logic [3:0][5:0] tile_slot,
  output logic [11:0]     offset_x,
  output logic [11:0]     offset_y,
  output logic            toward_x,
  output logic            toward_y,
  output logic            home_x_odd,
  output logic            home_y_odd,
  output logic [11:0]     distance_x,
  output logic [11:0]     distance_y
);

  // geometry stage
  logic [7:0]  geometry_home_x;
  logic [7:0]  geometry_home_y;
  logic [11:0] geometry_offset_x;
  logic [11:0] geometry_offset_y;
  logic [11:0] geometry_distance_x;
  logic [11:0] geometry_distance_y;
  logic        geometry_inside_x;
  logic        geometry_inside_y;
  logic [2:0]  geometry_small_x;
  logic [2:0]  geometry_small_y;
  logic        stage_clk;

  logic [7:0]  home_x;
  logic [7:0]  home_y;
  logic [11:0] fraction_x;
  logic [11:0] fraction_y;

  assign home_x = source_x[19:12];
  assign home_y = source_y[19:12];
  assign fraction_x = source_x[11:0];
  assign fraction_y = source_y[11:0];

  perentie_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // the neighbour is on the near side: left below 2048, right from 2048
  always_ff @(posedge stage_clk) begin
    geometry_home_x <= home_x;
    geometry_home_y <= home_y;
    geometry_offset_x <= fraction_x;
    geometry_offset_y <= fraction_y;
    geometry_distance_x <= fraction_x[11] ? 12'(13'd4096 - {1'b0, fraction_x}) : fraction_x;
    geometry_distance_y <= fraction_y[11] ? 12'(13'd4096 - {1'b0, fraction_y}) : fraction_y;
    geometry_inside_x <= fraction_x[11] ? (home_x != tile_x_last) : (home_x != 8'd0);
    geometry_inside_y <= fraction_y[11] ? (home_y != tile_y_last) : (home_y != 8'd0);
  end

  // distance below 128 << k for k = 0, 1, 2
  always_ff @(posedge stage_clk) begin
    geometry_small_x <= {fraction_x[11] ? (12'(13'd4096 - {1'b0, fraction_x}) < 12'd512) : (fraction_x < 12'd512),
                         fraction_x[11] ? (12'(13'd4096 - {1'b0, fraction_x}) < 12'd256) : (fraction_x < 12'd256),
                         fraction_x[11] ? (12'(13'd4096 - {1'b0, fraction_x}) < 12'd128) : (fraction_x < 12'd128)};
    geometry_small_y <= {fraction_y[11] ? (12'(13'd4096 - {1'b0, fraction_y}) < 12'd512) : (fraction_y < 12'd512),
                         fraction_y[11] ? (12'(13'd4096 - {1'b0, fraction_y}) < 12'd256) : (fraction_y < 12'd256),
                         fraction_y[11] ? (12'(13'd4096 - {1'b0, fraction_y}) < 12'd128) : (fraction_y < 12'd128)};
  end

  // Home tile less each bank's centre, for the pixel in C and for the one in G,
  // recomputed every cycle so that a recentre or claim is seen before a held pixel
  // moves on. A registered flag says which of the two now belongs to G.
  logic [1:0][7:0] entering_relative_x;
  logic [1:0][7:0] entering_relative_y;
  logic [1:0][7:0] held_relative_x;
  logic [1:0][7:0] held_relative_y;
  logic [1:0][7:0] bank_relative_x;
  logic [1:0][7:0] bank_relative_y;
  logic            entered;

  always_ff @(posedge clk) begin
    entered <= advance;
    for (int bank = 0; bank < 2; bank++) begin
      entering_relative_x[bank] <= home_x - centre_column[bank];
      entering_relative_y[bank] <= home_y - centre_row[bank];
      held_relative_x[bank] <= geometry_home_x - centre_column[bank];
      held_relative_y[bank] <= geometry_home_y - centre_row[bank];
    end
  end

  assign bank_relative_x = entered ? entering_relative_x : held_relative_x;
  assign bank_relative_y = entered ? entering_relative_y : held_relative_y;

  // place in the window of the pixel's display tile
  logic [7:0] relative_x;
  logic [7:0] relative_y;
  logic [2:0] home_column;
  logic [2:0] home_row;
  logic [2:0] side_column;
  logic [2:0] side_row;
  logic       own_bank;
  logic [8:0] place_home;
  logic [8:0] place_x;
  logic [8:0] place_y;
  logic [8:0] place_diagonal;

  // the pixel's display tile owns the current bank or the next one
  assign own_bank = (geometry_parity == current_parity) ? current_select : !current_select;
  assign relative_x = bank_relative_x[own_bank];
  assign relative_y = bank_relative_y[own_bank];
  assign home_column = {relative_x == 8'd1, relative_x == 8'd0, relative_x == 8'd255};
  assign home_row = {relative_y == 8'd1, relative_y == 8'd0, relative_y == 8'd255};
  assign side_column = geometry_offset_x[11] ? {home_column[1:0], 1'b0} : {1'b0, home_column[2:1]};
  assign side_row = geometry_offset_y[11] ? {home_row[1:0], 1'b0} : {1'b0, home_row[2:1]};

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      place_home[index] = home_row[index / 3] && home_column[index % 3];
      place_x[index] = home_row[index / 3] && side_column[index % 3];
      place_y[index] = side_row[index / 3] && home_column[index % 3];
      place_diagonal[index] = side_row[index / 3] && side_column[index % 3];
    end
  end

  // lookup stage
  logic [7:0]  lookup_home_x;
  logic [7:0]  lookup_home_y;
  logic [2:0]  lookup_small_x;
  logic [2:0]  lookup_small_y;
  logic        lookup_inside_x;
  logic        lookup_inside_y;
  logic [1:0][8:0] select_home;
  logic [1:0][8:0] select_x;
  logic [1:0][8:0] select_y;
  logic [1:0][8:0] select_diagonal;
  logic        window_home;
  logic        window_x;
  logic        window_y;
  logic        window_diagonal;
  logic        place_clk;

  always_ff @(posedge stage_clk) begin
    lookup_home_x <= geometry_home_x;
    lookup_home_y <= geometry_home_y;
    offset_x <= geometry_offset_x;
    offset_y <= geometry_offset_y;
    distance_x <= geometry_distance_x;
    distance_y <= geometry_distance_y;
    lookup_small_x <= geometry_small_x;
    lookup_small_y <= geometry_small_y;
    lookup_inside_x <= geometry_inside_x;
    lookup_inside_y <= geometry_inside_y;
  end

  assign toward_x = offset_x[11];
  assign toward_y = offset_y[11];
  assign home_x_odd = lookup_home_x[0];
  assign home_y_odd = lookup_home_y[0];

  perentie_clock_gate u_place_gate (
    .clk        (clk),
    .enable     (advance || recentre || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (place_clk)
  );

  // selects cover both banks, so the lookup needs no bank multiplexer; a recentred
  // window has the home tile in its middle slot
  logic [8:0] centred_x;
  logic [8:0] centred_y;
  logic [8:0] centred_diagonal;

  assign centred_x = offset_x[11] ? 9'b000_100_000 : 9'b000_001_000;
  assign centred_y = offset_y[11] ? 9'b010_000_000 : 9'b000_000_010;
  assign centred_diagonal = {offset_y[11] ? (offset_x[11] ? 3'b100 : 3'b001) : 3'b000,
                             3'b000,
                             offset_y[11] ? 3'b000 : (offset_x[11] ? 3'b100 : 3'b001)};

  always_ff @(posedge place_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (recentre) begin
        select_home[bank] <= (current_select == 1'(bank)) ? 9'b000_010_000 : 9'd0;
        select_x[bank] <= (current_select == 1'(bank)) ? centred_x : 9'd0;
        select_y[bank] <= (current_select == 1'(bank)) ? centred_y : 9'd0;
        select_diagonal[bank] <= (current_select == 1'(bank)) ? centred_diagonal : 9'd0;
      end else begin
        select_home[bank] <= (own_bank == 1'(bank)) ? place_home : 9'd0;
        select_x[bank] <= (own_bank == 1'(bank)) ? place_x : 9'd0;
        select_y[bank] <= (own_bank == 1'(bank)) ? place_y : 9'd0;
        select_diagonal[bank] <= (own_bank == 1'(bank)) ? place_diagonal : 9'd0;
      end
    end
    if (recentre) begin
      window_home <= 1'b1;
      window_x <= 1'b1;
      window_y <= 1'b1;
      window_diagonal <= 1'b1;
    end else begin
      window_home <= |place_home;
      window_x <= |place_x;
      window_y <= |place_y;
      window_diagonal <= |place_diagonal;
    end
  end

  // readiness, worked out for each home density and chosen late
  logic       ready_home;
  logic       ready_x;
  logic       ready_y;
  logic       ready_diagonal;
  logic [3:0] need_x_for;
  logic [3:0] need_y_for;
  logic [3:0] ready_for;
  logic [3:0] miss_for;

  assign ready_home = |(select_home & ready);
  assign ready_x = |(select_x & ready);
  assign ready_y = |(select_y & ready);
  assign ready_diagonal = |(select_diagonal & ready);

  always_comb begin
    home_density = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 9; index++) begin
        home_density = home_density | (select_home[bank][index] ? density[bank][index] : 2'd0);
      end
    end
  end

  // density code 3 is refused at the ingress, and is treated here as quarter
  always_comb begin
    for (int kind = 0; kind < 4; kind++) begin
      need_x_for[kind] = lookup_inside_x && lookup_small_x[(kind == 3) ? 2 : kind];
      need_y_for[kind] = lookup_inside_y && lookup_small_y[(kind == 3) ? 2 : kind];
      ready_for[kind] = (!need_x_for[kind] || ready_x) && (!need_y_for[kind] || ready_y)
                        && (!(need_x_for[kind] && need_y_for[kind]) || ready_diagonal);
      miss_for[kind] = (need_x_for[kind] && !window_x) || (need_y_for[kind] && !window_y)
                       || (need_x_for[kind] && need_y_for[kind] && !window_diagonal);
    end
  end

  logic miss;

  assign need_x = need_x_for[home_density];
  assign need_y = need_y_for[home_density];
  assign tiles_ready = ready_home && ready_for[home_density];
  assign miss = !window_home || (ready_home && miss_for[home_density]);
  assign recentre = lookup_valid && miss;
  assign recentre_column = lookup_home_x;
  assign recentre_row = lookup_home_y;

  // descriptors of the four tiles, in the order home, x, y, diagonal
  always_comb begin
    tile_density = '0;
    tile_slot = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 9; index++) begin
        tile_density[0] = tile_density[0] | (select_home[bank][index] ? density[bank][index] : 2'd0);
        tile_density[1] = tile_density[1] | (select_x[bank][index] ? density[bank][index] : 2'd0);
        tile_density[2] = tile_density[2] | (select_y[bank][index] ? density[bank][index] : 2'd0);
        tile_density[3] = tile_density[3] | (select_diagonal[bank][index] ? density[bank][index] : 2'd0);
        tile_slot[0] = tile_slot[0] | (select_home[bank][index] ? slot[bank][index] : 6'd0);
        tile_slot[1] = tile_slot[1] | (select_x[bank][index] ? slot[bank][index] : 6'd0);
        tile_slot[2] = tile_slot[2] | (select_y[bank][index] ? slot[bank][index] : 6'd0);
        tile_slot[3] = tile_slot[3] | (select_diagonal[bank][index] ? slot[bank][index] : 6'd0);
      end
    end
  end

endmodule
