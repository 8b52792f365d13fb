// Display walker of the resolve engine.
// It starts a pending frame when idle, walks the display tiles in raster order and
// the 256 pixels of each, and prepares the next display tile while the current one
// runs: corner fetch in both mesh stores, then the interpolation setup sequence.
// A prepared tile is taken as soon as both eyes have claimed its descriptor window.
module resolve_walker
  import perentie_pkg::*;
#(
  parameter int SETUP_STEPS = 9
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            frame_load,
  input  logic [11:0]     cfg_src_width,
  input  logic [11:0]     cfg_src_height,
  input  logic [7:0]      cfg_dst_tiles_x,
  input  logic [7:0]      cfg_dst_tiles_y,

  input  logic            advance,
  input  logic [EYES-1:0] corners_done,
  input  logic [EYES-1:0] vertex_missing,
  input  logic [EYES-1:0] window_claimed,
  input  logic            frame_done,

  output logic            pixel_valid,
  output logic            pixel_sof,
  output logic            pixel_last,
  output logic            pixel_frame_last,
  output logic            pixel_parity,
  output logic            tile_select,
  output logic            tile_load,
  output logic            pixel_step,
  output logic            row_end,

  output logic            fetch_start,
  output logic [7:0]      fetch_column,
  output logic [7:0]      fetch_row,
  output logic [1:0]      frame_sequence,
  output logic [1:0]      load_sequence,
  output logic            setup_active,
  output logic [5:0]      setup_step,
  output logic            next_ready,
  output logic            next_parity,

  output logic [19:0]     source_x_max,
  output logic [19:0]     source_y_max,
  output logic [7:0]      tile_x_last,
  output logic [7:0]      tile_y_last,

  output logic            vertex_waiting,
  output logic            stat_frame_start,
  output logic            stat_busy
);

  typedef enum logic [1:0] {
    PREPARE_IDLE,
    PREPARE_CORNERS,
    PREPARE_SETUP,
    PREPARE_READY
  } prepare_state_t;

  prepare_state_t prepare_state;
  logic           frame_pending;
  logic           frame_active;
  logic [7:0]     display_x_last;
  logic [7:0]     display_y_last;
  logic [3:0]     pixel_x;
  logic [3:0]     pixel_y;
  logic           tile_first;
  logic           tile_final;
  logic           fetch_first;
  logic           fetch_final;

  logic frame_begin;
  logic pixel_moves;
  logic tile_end;
  logic tile_ready;
  logic take_tile;

  // frame start
  assign frame_begin = frame_pending && !frame_active;

  // tile hand-over
  assign pixel_moves = advance && pixel_valid;
  assign tile_end = (pixel_x == 4'd15) && (pixel_y == 4'd15);
  // tile_ready does not wait for advance, so it can steer wide data multiplexers early
  assign tile_ready = (prepare_state == PREPARE_READY) && (&window_claimed) && (!pixel_valid || tile_end);
  assign take_tile = tile_ready && (!pixel_valid || advance);

  assign fetch_first = (fetch_column == 8'd0) && (fetch_row == 8'd0);
  assign fetch_final = (fetch_column == display_x_last) && (fetch_row == display_y_last);

  // frame control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      frame_active <= 1'b0;
      frame_sequence <= 2'd0;
      load_sequence <= 2'd0;
      stat_frame_start <= 1'b0;
    end else begin
      stat_frame_start <= frame_begin;
      if (frame_load) begin
        load_sequence <= load_sequence + 2'd1;
      end
      if (frame_begin) begin
        frame_pending <= frame_load;
        frame_active <= 1'b1;
        frame_sequence <= frame_sequence + 2'd1;
      end else begin
        if (frame_load) begin
          frame_pending <= 1'b1;
        end
        if (frame_done) begin
          frame_active <= 1'b0;
        end
      end
    end
  end

  assign stat_busy = frame_active;

  // configuration sampled at frame start, and the derived limits one cycle later
  logic [11:0] source_width;
  logic [11:0] source_height;
  logic [7:0]  display_tiles_x;
  logic [7:0]  display_tiles_y;
  logic        frame_begun;
  logic        config_clk;
  logic        limits_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_begun <= 1'b0;
    end else begin
      frame_begun <= frame_begin;
    end
  end

  perentie_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (frame_begin || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  perentie_clock_gate u_limits_gate (
    .clk        (clk),
    .enable     (frame_begun || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (limits_clk)
  );

  always_ff @(posedge config_clk) begin
    source_width <= cfg_src_width;
    source_height <= cfg_src_height;
    display_tiles_x <= cfg_dst_tiles_x;
    display_tiles_y <= cfg_dst_tiles_y;
  end

  always_ff @(posedge limits_clk) begin
    source_x_max <= {source_width, 8'd0} - 20'd128;
    source_y_max <= {source_height, 8'd0} - 20'd128;
    tile_x_last <= 8'((source_width - 12'd1) >> 4);
    tile_y_last <= 8'((source_height - 12'd1) >> 4);
    display_x_last <= display_tiles_x - 8'd1;
    display_y_last <= display_tiles_y - 8'd1;
  end

  // next tile: corners, setup, ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_state <= PREPARE_IDLE;
      fetch_start <= 1'b0;
      setup_step <= 6'd0;
    end else begin
      fetch_start <= 1'b0;
      if (frame_begin) begin
        prepare_state <= PREPARE_CORNERS;
        fetch_start <= 1'b1;
      end else begin
        case (prepare_state)
          PREPARE_CORNERS: begin
            // done flags still belong to the previous fetch in the start cycle
            if (!fetch_start && (&corners_done)) begin
              prepare_state <= PREPARE_SETUP;
              setup_step <= 6'd0;
            end
          end
          PREPARE_SETUP: begin
            setup_step <= setup_step + 6'd1;
            if (setup_step == 6'(4 * SETUP_STEPS - 1)) begin
              prepare_state <= PREPARE_READY;
            end
          end
          PREPARE_READY: begin
            if (take_tile) begin
              prepare_state <= fetch_final ? PREPARE_IDLE : PREPARE_CORNERS;
              fetch_start <= !fetch_final;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign setup_active = (prepare_state == PREPARE_SETUP);
  assign next_ready = (prepare_state == PREPARE_READY);

  // Tile coordinates and pixel counters sit behind gates, so take_tile, which waits
  // for the issue decision, drives gate enables and no data multiplexers.
  logic fetch_clk;
  logic pixel_clk;

  perentie_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (frame_begin || take_tile || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      fetch_column <= 8'd0;
      fetch_row <= 8'd0;
      next_parity <= 1'b0;
    end else if (frame_begin) begin
      fetch_column <= 8'd0;
      fetch_row <= 8'd0;
    end else begin
      next_parity <= !next_parity;
      if (fetch_column == display_x_last) begin
        fetch_column <= 8'd0;
        fetch_row <= fetch_row + 8'd1;
      end else begin
        fetch_column <= fetch_column + 8'd1;
      end
    end
  end

  perentie_clock_gate u_pixel_gate (
    .clk        (clk),
    .enable     (take_tile || pixel_moves || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (!rst_n) begin
      pixel_x <= 4'd0;
      pixel_y <= 4'd0;
      pixel_parity <= 1'b0;
      tile_first <= 1'b0;
      tile_final <= 1'b0;
    end else if (tile_ready) begin
      pixel_x <= 4'd0;
      pixel_y <= 4'd0;
      pixel_parity <= next_parity;
      tile_first <= fetch_first;
      tile_final <= fetch_final;
    end else begin
      pixel_x <= pixel_x + 4'd1;
      if (pixel_x == 4'd15) begin
        pixel_y <= pixel_y + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else if (take_tile) begin
      pixel_valid <= 1'b1;
    end else if (pixel_moves && tile_end) begin
      pixel_valid <= 1'b0;
    end
  end

  assign pixel_sof = tile_first && (pixel_x == 4'd0) && (pixel_y == 4'd0);
  assign pixel_last = tile_end;
  assign pixel_frame_last = tile_end && tile_final;
  assign tile_select = tile_ready;
  assign tile_load = take_tile;
  assign pixel_step = pixel_moves && !tile_end;
  assign row_end = (pixel_x == 4'd15);

  // the walker is starved while the next tile waits for a vertex
  assign vertex_waiting = frame_active && !pixel_valid && (prepare_state == PREPARE_CORNERS)
                          && (|vertex_missing);

endmodule
