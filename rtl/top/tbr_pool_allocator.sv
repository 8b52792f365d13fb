// Pool allocator: free maps per slice and eye, and the resident tile of every descriptor entry.
// Each map has 64 units of two bank words. A background search finds the lowest free aligned
// block of each size in one map a cycle, and an allocation only selects a registered result.
// A map that has just changed is searched next, and allocations wait out the search after a
// free, so the result in use is always current and the lowest block is always taken.
module tbr_pool_allocator
  import perentie_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // lookup for the beat at the buffer head
  input  logic       head_eye,
  input  logic [2:0] head_x,
  input  logic [2:0] head_y,
  input  logic [1:0] head_density,
  output logic       head_ok,
  output logic [5:0] head_slot,

  // lookup for the beat held in the command register
  input  logic       held_eye,
  input  logic [7:0] held_x,
  input  logic [7:0] held_y,
  input  logic [1:0] held_density,
  output logic       held_ok,
  output logic [5:0] held_slot,

  // allocation by the first beat of a TILE
  input  logic       alloc_valid,
  input  logic [5:0] alloc_slot,

  // lookup and free for a retired tile
  input  logic       retire_eye,
  input  logic [7:0] retire_x,
  input  logic [7:0] retire_y,
  output logic       retire_hit,
  input  logic       free_valid
);

  localparam int MAPS = SLICES * EYES;
  localparam int TABLE = EYES * DESC_ENTRIES;

  // free maps, index {slice, eye}
  logic [POOL_UNITS-1:0] free_map [MAPS];

  // registered search results, per map
  logic       found_full [MAPS];
  logic       found_half [MAPS];
  logic       found_quarter [MAPS];
  logic [1:0] index_full [MAPS];
  logic [3:0] index_half [MAPS];
  logic [5:0] index_quarter [MAPS];

  // resident tiles, index {eye, entry}
  logic       resident [TABLE];
  logic [9:0] resident_tag [TABLE];
  logic [5:0] resident_slot [TABLE];
  logic [1:0] resident_density [TABLE];

  function automatic logic [2:0] map_index(input logic eye, input logic x, input logic y);
    return {y, x, eye};
  endfunction

  function automatic logic [6:0] table_index(input logic eye, input logic [2:0] x, input logic [2:0] y);
    return {eye, y, x};
  endfunction

  // units of an aligned block
  function automatic logic [POOL_UNITS-1:0] block_mask(input logic [5:0] slot, input logic [1:0] density);
    logic [POOL_UNITS-1:0] mask;
    for (int u = 0; u < POOL_UNITS; u++) begin
      case (density)
        DENSITY_FULL: mask[u] = 6'(u) >> 4 == slot >> 4;
        DENSITY_HALF: mask[u] = 6'(u) >> 2 == slot >> 2;
        default: mask[u] = 6'(u) == slot;
      endcase
    end
    return mask;
  endfunction

  // Background search: one map a cycle, round robin, except that a map that was just
  // allocated from or freed into is taken next. The map is registered and searched in the
  // following cycle, so its result is current three cycles after the change. The next
  // allocation reads it no earlier than that, because a TILE has at least four beats.
  logic [2:0]            search_map;
  logic [2:0]            next_search_map;
  logic [2:0]            searched_map;
  logic [POOL_UNITS-1:0] units;
  logic [3:0]            full_free;
  logic [15:0]           half_free;
  logic [1:0]            lowest_full;
  logic [3:0]            lowest_half;
  logic [5:0]            lowest_quarter;

  always_ff @(posedge clk) begin
    units <= free_map[search_map];
  end

  // lowest set bit of four, 3 when none is set
  function automatic logic [1:0] lowest_of_four(input logic [3:0] bits);
    logic [1:0] lowest;
    lowest = 2'd3;
    for (int b = 2; b >= 0; b--) begin
      if (bits[b]) begin
        lowest = 2'(b);
      end
    end
    return lowest;
  endfunction

  // The encoders are trees of four-way steps, to keep the search within a cycle.
  logic [15:0] quad_any;
  logic [3:0]  group_any;
  logic [3:0]  group_half;
  logic [1:0]  quarter_group;
  logic [1:0]  quarter_quad;
  logic [1:0]  half_group;
  logic [3:0]  quad_bits;
  logic [3:0]  group_quads;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      quad_any[q] = |units[4*q +: 4];
      half_free[q] = &units[4*q +: 4];
    end
    for (int k = 0; k < 4; k++) begin
      full_free[k] = &half_free[4*k +: 4];
      group_any[k] = |quad_any[4*k +: 4];
      group_half[k] = |half_free[4*k +: 4];
    end
    lowest_full = lowest_of_four(full_free);

    half_group = lowest_of_four(group_half);
    lowest_half = {half_group, lowest_of_four(half_free[4*half_group +: 4])};

    quarter_group = lowest_of_four(group_any);
    group_quads = quad_any[4*quarter_group +: 4];
    quarter_quad = lowest_of_four(group_quads);
    quad_bits = units[16*quarter_group + 4*quarter_quad +: 4];
    lowest_quarter = {quarter_group, quarter_quad, lowest_of_four(quad_bits)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_map <= 3'd0;
      searched_map <= 3'd0;
    end else begin
      search_map <= next_search_map;
      searched_map <= search_map;
    end
  end

  for (genvar m = 0; m < MAPS; m++) begin : g_result
    logic       gated_clk;
    logic       full_q;
    logic       half_q;
    logic       quarter_q;
    logic [1:0] full_index_q;
    logic [3:0] half_index_q;
    logic [5:0] quarter_index_q;

    perentie_clock_gate u_gate (
      .clk        (clk),
      .enable     ((searched_map == 3'(m)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      full_q <= (|full_free) && rst_n;
      half_q <= (|half_free) && rst_n;
      quarter_q <= (|units) && rst_n;
      full_index_q <= lowest_full;
      half_index_q <= lowest_half;
      quarter_index_q <= lowest_quarter;
    end

    assign found_full[m] = full_q;
    assign found_half[m] = half_q;
    assign found_quarter[m] = quarter_q;
    assign index_full[m] = full_index_q;
    assign index_half[m] = half_index_q;
    assign index_quarter[m] = quarter_index_q;
  end

  // allocation check: entry empty and a block of the tile's size found
  function automatic logic block_found(input logic [2:0] map, input logic [1:0] density);
    case (density)
      DENSITY_FULL: return found_full[map];
      DENSITY_HALF: return found_half[map];
      DENSITY_QUARTER: return found_quarter[map];
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [5:0] block_slot(input logic [2:0] map, input logic [1:0] density);
    case (density)
      DENSITY_FULL: return {index_full[map], 4'd0};
      DENSITY_HALF: return {index_half[map], 2'd0};
      default: return index_quarter[map];
    endcase
  endfunction

  // A free can make a lower block available. Its map is searched again at once, and
  // allocations wait until that result is in, so that the lowest block is always taken.
  logic [1:0] settling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settling <= 2'd0;
    end else begin
      settling <= {settling[0], free_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ok <= 1'b0;
      held_ok <= 1'b0;
    end else begin
      head_ok <= !resident[table_index(head_eye, head_x, head_y)]
              && block_found(map_index(head_eye, head_x[0], head_y[0]), head_density)
              && (settling == 2'd0) && !free_valid;
      held_ok <= !resident[table_index(held_eye, held_x[2:0], held_y[2:0])]
              && block_found(map_index(held_eye, held_x[0], held_y[0]), held_density)
              && (settling == 2'd0) && !free_valid;
    end
    head_slot <= block_slot(map_index(head_eye, head_x[0], head_y[0]), head_density);
    held_slot <= block_slot(map_index(held_eye, held_x[0], held_y[0]), held_density);
  end

  // Retire lookup: the retire unit holds the tile's fields in a register, and one decoded
  // select reads the table and later drives the free of the same entry.
  logic [6:0]       free_index;
  logic [TABLE-1:0] retire_select;
  logic             read_valid;
  logic [9:0]       read_tag;
  logic [5:0]       read_slot;
  logic [1:0]       read_density;
  logic [5:0]       retire_slot;
  logic [1:0]       retire_density;

  assign free_index = table_index(retire_eye, retire_x[2:0], retire_y[2:0]);

  always_comb begin
    read_valid = 1'b0;
    read_tag = '0;
    read_slot = '0;
    read_density = '0;
    for (int e = 0; e < TABLE; e++) begin
      retire_select[e] = free_index == 7'(e);
      read_valid = read_valid | (retire_select[e] & resident[e]);
      read_tag = read_tag | ({10{retire_select[e]}} & resident_tag[e]);
      read_slot = read_slot | ({6{retire_select[e]}} & resident_slot[e]);
      read_density = read_density | ({2{retire_select[e]}} & resident_density[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_hit <= 1'b0;
    end else begin
      retire_hit <= read_valid && (read_tag == {retire_y[7:3], retire_x[7:3]});
    end
    retire_slot <= read_slot;
    retire_density <= read_density;
  end

  // The allocation is applied from the held beat, whose fields stay in the command
  // register during the cycle that allocates. The retire unit never frees in a cycle that
  // allocates, so one pair of masks serves every map and every entry.
  logic [6:0]            alloc_index;
  logic [2:0]            alloc_map;
  logic [POOL_UNITS-1:0] alloc_mask;
  logic [2:0]            free_map_index;
  logic [POOL_UNITS-1:0] free_mask;

  assign alloc_index = table_index(held_eye, held_x[2:0], held_y[2:0]);
  assign next_search_map = alloc_valid ? alloc_map : (free_valid ? free_map_index : search_map + 3'd1);
  assign alloc_map = map_index(held_eye, held_x[0], held_y[0]);
  assign free_map_index = map_index(retire_eye, retire_x[0], retire_y[0]);

  // the reset frees every unit through the same path
  assign alloc_mask = (alloc_valid && rst_n) ? block_mask(alloc_slot, held_density) : '0;
  assign free_mask = !rst_n ? '1 : (free_valid ? block_mask(retire_slot, retire_density) : '0);

  // free maps
  for (genvar m = 0; m < MAPS; m++) begin : g_map
    logic gated_clk;

    perentie_clock_gate u_gate (
      .clk        (clk),
      .enable     ((alloc_valid && (alloc_map == 3'(m))) || (free_valid && (free_map_index == 3'(m)))
                   || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [POOL_UNITS-1:0] map_units;

    always_ff @(posedge gated_clk) begin
      map_units <= (map_units & ~alloc_mask) | free_mask;
    end

    assign free_map[m] = map_units;
  end

  // resident table: an entry is written when it is allocated, freed or reset
  for (genvar e = 0; e < TABLE; e++) begin : g_entry
    logic       gated_clk;
    logic       valid;
    logic [9:0] tag;
    logic [5:0] slot;
    logic [1:0] density;

    perentie_clock_gate u_gate (
      .clk        (clk),
      .enable     ((alloc_valid && (alloc_index == 7'(e))) || (free_valid && retire_select[e])
                   || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      valid <= alloc_valid && rst_n;
      tag <= {held_y[7:3], held_x[7:3]};
      slot <= alloc_slot;
      density <= held_density;
    end

    assign resident[e] = valid;
    assign resident_tag[e] = tag;
    assign resident_slot[e] = slot;
    assign resident_density[e] = density;
  end

endmodule
