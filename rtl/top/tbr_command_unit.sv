// Command register of the tile stream: framing checks, holds and execution.
// A beat moves from the ingress buffer into the command register and is carried out there
// once nothing holds it. TILE beats go out on the write bus, MESH and FRAME go to the load
// arbiter, and RETIRE goes to the retire queue. Checks with deep logic are worked out from
// the buffer head as the beat is popped, and the allocation check again every cycle while a
// TILE waits, so a beat that does not wait costs no bubble.
module tbr_command_unit
  import perentie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ingress buffer
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [1:0]   head_kind,
  input  logic         head_first,
  input  logic         head_eye,
  input  logic [7:0]   head_x,
  input  logic [7:0]   head_y,
  input  logic [1:0]   head_density,
  input  logic         head_last,
  output logic         pop,
  output logic         stop,

  // the frame's configuration, from the register sample that its FRAME beat carries
  output logic [11:0]  cfg_src_width,
  output logic [11:0]  cfg_src_height,
  output logic [7:0]   cfg_dst_tiles_x,
  output logic [7:0]   cfg_dst_tiles_y,

  // walker progress
  input  logic [1:0]   walker_seq,
  input  logic [7:0]   walker_column,
  input  logic [7:0]   walker_row,
  input  logic         stat_waiting,
  input  logic         retire_idle,

  // allocator
  output logic         held_eye,
  output logic [7:0]   held_x,
  output logic [7:0]   held_y,
  output logic [1:0]   held_density,
  output logic [127:0] held_data,
  input  logic         head_alloc_ok,
  input  logic [5:0]   head_alloc_slot,
  input  logic         held_alloc_ok,
  input  logic [5:0]   held_alloc_slot,
  output logic         alloc_valid,
  output logic [5:0]   alloc_slot,
  output logic         alloc_pending,

  // tile being written
  output logic         tile_busy,
  output logic         tile_eye,
  output logic [5:0]   tile_entry,

  // retire queue
  input  logic         retire_full,
  output logic         retire_push,
  output logic [1:0]   retire_tag,

  // write bus register
  output logic [3:0]   wr_valid,
  output logic         wr_eye,
  output logic         wr_row,
  output logic [6:0]   wr_addr,
  output logic [127:0] wr_data,

  // publish and other loads
  input  logic         publish_free,
  output logic         publish_request,
  output logic [5:0]   publish_slot,
  output logic [1:0]   publish_density,
  output logic [7:0]   publish_x,
  output logic [7:0]   publish_y,
  input  logic         load_available,
  output logic         load_request,
  output logic [1:0]   load_kind,
  output logic [15:0]  load_addr,
  output logic [63:0]  load_data,

  // status
  output logic [2:0]   errors,
  output logic         waiting_for_frame
);

  // command register
  logic         cmd_valid;
  logic         cmd_fresh;
  logic [127:0] cmd_data;
  logic [1:0]   cmd_kind;
  logic         cmd_first;
  logic         cmd_eye;
  logic [7:0]   cmd_x;
  logic [7:0]   cmd_y;
  logic [1:0]   cmd_density;
  logic         cmd_last;
  logic         cmd_outside;

  // tile in progress
  logic         in_tile;
  logic [5:0]   tile_beat;
  logic [1:0]   tile_slice;
  logic [5:0]   tile_slot;
  logic [1:0]   tile_density;
  logic [7:0]   tile_x;
  logic [7:0]   tile_y;
  logic         at_last_beat;

  // MESH column order, per eye and row parity
  logic         mesh_open [4];
  logic [7:0]   mesh_row [4];
  logic [5:0]   mesh_next [4];
  logic [1:0]   mesh_track;
  logic         mesh_word;
  logic [7:0]   word_column;
  logic         word_skip;
  logic         second_skip;
  logic         mesh_go_held;
  logic         mesh_go;

  // decisions
  logic         wait_frame;
  logic [1:0]   ingress_seq;
  logic [7:0]   last_column;
  logic         error_state;
  logic         discard;
  logic         live;
  logic         tile_cmd;
  logic         mesh_cmd;
  logic         retire_cmd;
  logic         frame_cmd;
  logic         same_frame;
  logic         alloc_ok;
  logic         framing_error;
  logic         retire_error;
  logic         stream_error;
  logic         mesh_step;
  logic         mesh_finish;
  logic         frame_finish;
  logic         execute;
  logic         advance;
  logic         error_raise;
  logic         ingress_waiting;
  logic         deadlock_raise;
  logic [10:0]  deadlock_count;
  logic         tile_write;
  logic [5:0]   beat;
  logic [1:0]   beat_density;
  logic [5:0]   beat_slot;
  logic [4:0]   beat_offset;
  logic         beat_row;

  // Vertices of row v are overwritten in the resolve engine's buffer v & 1, so a beat
  // waits until the walker has finished the last display tile that reads row v - 2.
  function automatic logic vertices_free(
    input logic [7:0] row,
    input logic [7:0] column,
    input logic       frame_started,
    input logic [7:0] done_column,
    input logic [7:0] done_row,
    input logic [7:0] final_column
  );
    logic [8:0] right;
    logic [7:0] needed_column;
    logic [7:0] needed_row;
    logic       passed;
    right = {1'b0, column} + 9'd3;
    needed_column = (right > {1'b0, final_column}) ? final_column : right[7:0];
    needed_row = row - 8'd2;
    passed = (done_row > needed_row) || ((done_row == needed_row) && (done_column > needed_column));
    return frame_started && ((row < 8'd2) || passed);
  endfunction

  function automatic logic [5:0] last_beat(input logic [1:0] density);
    case (density)
      DENSITY_FULL: return 6'd63;
      DENSITY_HALF: return 6'd15;
      default: return 6'd3;
    endcase
  endfunction

  // classify the held beat
  assign same_frame = walker_seq == ingress_seq;
  assign error_state = |errors;
  assign discard = wait_frame && !(cmd_first && (cmd_kind == CMD_FRAME));
  assign live = cmd_valid && !error_state;
  assign tile_cmd = !in_tile && (cmd_kind == CMD_TILE);
  assign mesh_cmd = !in_tile && (cmd_kind == CMD_MESH);
  assign retire_cmd = !in_tile && (cmd_kind == CMD_RETIRE);
  assign frame_cmd = !in_tile && (cmd_kind == CMD_FRAME);

  // checks that were computed a cycle ahead
  assign alloc_ok = cmd_fresh ? head_alloc_ok : held_alloc_ok;
  assign alloc_slot = cmd_fresh ? head_alloc_slot : held_alloc_slot;
  assign mesh_go = !cmd_fresh && mesh_go_held;

  // MESH column order, checked for the buffer head as it is popped. A MESH in the command
  // register that leaves in the same cycle has its own update forwarded.
  logic [1:0] head_track;
  logic       track_forward;
  logic       head_open;
  logic [7:0] head_row;
  logic [5:0] head_next;
  logic       head_column_bad;
  logic       cmd_column_bad;

  assign mesh_track = {cmd_eye, cmd_y[0]};
  assign head_track = {head_eye, head_y[0]};
  assign track_forward = cmd_valid && mesh_cmd && (mesh_track == head_track);
  assign head_open = track_forward || mesh_open[head_track];
  assign head_row = track_forward ? cmd_y : mesh_row[head_track];
  assign head_next = track_forward ? cmd_x[7:2] + 6'd1 : mesh_next[head_track];
  // A beat of the row open in its buffer must have the next x, x = 0 included (a row sent again);
  // any other beat starts a row and must have x = 0.
  assign head_column_bad = (head_x[1:0] != 2'd0)
                        || ((head_open && (head_row == head_y)) ? (head_next != head_x[7:2])
                                                                 : (head_x != 8'd0));

  // framing, per kind of beat
  logic continue_error;
  logic tile_error;
  logic single_error;
  logic mesh_error;

  assign continue_error = cmd_first || (cmd_last != at_last_beat);
  assign tile_error = !cmd_first || (cmd_density == 2'd3) || cmd_last;
  assign single_error = !cmd_first || !cmd_last;
  assign mesh_error = single_error || cmd_column_bad;

  always_comb begin
    if (in_tile) begin
      framing_error = continue_error;
    end else begin
      case (cmd_kind)
        CMD_TILE: framing_error = tile_error;
        CMD_MESH: framing_error = mesh_error;
        default: framing_error = single_error;
      endcase
    end
  end

  assign retire_error = retire_cmd && cmd_outside && !single_error;
  assign stream_error = framing_error || retire_error;

  // MESH words: columns x and x + 2, dropped when wholly past the last column. A beat that
  // is sent has x a multiple of 4, so x + 2 only sets bit 1. The comparisons against the
  // last column are made as the beat is popped.
  logic cmd_first_skip;

  assign word_column = {cmd_x[7:2], mesh_word, 1'b0};
  assign word_skip = mesh_word ? second_skip : cmd_first_skip;
  assign mesh_step = mesh_cmd && mesh_go && (word_skip || load_available);
  assign mesh_finish = mesh_step && (mesh_word || second_skip);
  // A FRAME waits for every RETIRE ahead of it to be carried out and its clear
  // sent, so the walker never starts a frame while last frame's descriptors of
  // a re-sent tile are still valid.
  assign frame_finish = frame_cmd && same_frame && retire_idle && load_available;

  // Execute or hold, per kind of beat. Each kind has its own term, so the allocation and
  // the write bus only see the checks of a TILE beat.
  logic clean;
  logic tile_go;
  logic continue_go;
  logic mesh_go_exec;
  logic retire_go;
  logic frame_go;

  assign clean = live && !discard;
  assign tile_go = clean && tile_cmd && !tile_error && alloc_ok;
  assign continue_go = clean && in_tile && !continue_error && (!at_last_beat || publish_free);
  assign mesh_go_exec = clean && mesh_cmd && !mesh_error && mesh_finish;
  assign retire_go = clean && retire_cmd && !single_error && !cmd_outside && !retire_full;
  assign frame_go = clean && frame_cmd && !single_error && frame_finish;
  assign execute = tile_go || continue_go || mesh_go_exec || retire_go || frame_go;

  assign advance = live && (discard || execute);
  assign error_raise = live && !discard && stream_error;
  assign ingress_waiting = live && !discard && !stream_error && !execute;

  // a FRAME leaves the command register empty for a cycle, so the next beat is
  // checked against the new frame's sequence and configuration
  assign pop = head_valid && !error_state && (!cmd_valid || advance)
            && !frame_go;
  assign stop = error_state || error_raise || deadlock_raise;

  // load requests
  always_comb begin
    load_request = 1'b0;
    load_kind = LOAD_MESH;
    load_addr = {cmd_y, word_column};
    load_data = mesh_word ? cmd_data[127:64] : cmd_data[63:0];
    if (clean && mesh_cmd && !mesh_error && mesh_go && !word_skip) begin
      load_request = 1'b1;
    end
    if (clean && frame_cmd && !single_error && same_frame && retire_idle) begin
      load_request = 1'b1;
      load_kind = LOAD_FRAME;
      load_addr = 16'd0;
      load_data = 64'd0;
    end
  end

  // command register
  logic cmd_clk;

  perentie_clock_gate u_cmd_gate (
    .clk        (clk),
    .enable     (pop || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_data <= head_data;
    cmd_kind <= head_kind;
    cmd_first <= head_first;
    cmd_eye <= head_eye;
    cmd_x <= head_x;
    cmd_y <= head_y;
    cmd_density <= head_density;
    cmd_last <= head_last;
    cmd_outside <= (head_x >= cfg_dst_tiles_x) || (head_y >= cfg_dst_tiles_y);
    cmd_column_bad <= head_column_bad;
    cmd_first_skip <= head_x > cfg_dst_tiles_x;
    second_skip <= ({1'b0, head_x} + 9'd2) > {1'b0, cfg_dst_tiles_x};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_fresh <= 1'b0;
    end else begin
      if (pop) begin
        cmd_valid <= 1'b1;
      end else if (advance) begin
        cmd_valid <= 1'b0;
      end
      cmd_fresh <= pop;
    end
  end

  // The vertex hold is worked out from the held beat only, so a MESH spends one extra cycle
  // in the command register. MESH beats are rare, and this keeps the check off the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_go_held <= 1'b0;
    end else begin
      mesh_go_held <= vertices_free(cmd_y, cmd_x, same_frame, walker_column, walker_row,
                                    last_column);
    end
  end

  // allocator lookup of the held beat
  assign held_eye = cmd_eye;
  assign held_x = cmd_x;
  assign held_y = cmd_y;
  assign held_density = cmd_density;
  assign held_data = cmd_data;
  assign alloc_valid = tile_go;

  // The retire engine does not free in a cycle that may allocate, so that the allocator
  // never sees both at once. This is worked out from registers only.
  assign alloc_pending = live && tile_cmd && alloc_ok;

  // tile sequencing
  // the last-beat flag is registered with the beat count, to keep it off the decision path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tile <= 1'b0;
      tile_beat <= 6'd0;
      at_last_beat <= 1'b0;
    end else if (tile_go) begin
      in_tile <= 1'b1;
      tile_beat <= 6'd1;
      at_last_beat <= 1'b0;
    end else if (continue_go) begin
      in_tile <= !at_last_beat;
      tile_beat <= tile_beat + 6'd1;
      at_last_beat <= (tile_beat + 6'd1) == last_beat(tile_density);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_go) begin
      tile_eye <= cmd_eye;
      tile_slice <= {cmd_y[0], cmd_x[0]};
      tile_entry <= {cmd_y[2:0], cmd_x[2:0]};
      tile_slot <= alloc_slot;
      tile_density <= cmd_density;
      tile_x <= cmd_x;
      tile_y <= cmd_y;
    end
  end

  assign tile_busy = in_tile;

  // publish after the last beat
  assign publish_request = continue_go && at_last_beat;
  assign publish_slot = tile_slot;
  assign publish_density = tile_density;
  assign publish_x = tile_x;
  assign publish_y = tile_y;

  // write address of the beat
  assign tile_write = tile_go || continue_go;
  assign beat = in_tile ? tile_beat : 6'd0;
  assign beat_density = in_tile ? tile_density : cmd_density;
  assign beat_slot = in_tile ? tile_slot : alloc_slot;

  always_comb begin
    case (beat_density)
      DENSITY_FULL: begin
        beat_offset = {beat[5:3], beat[1:0]};
        beat_row = beat[2];
      end
      DENSITY_HALF: begin
        beat_offset = {2'd0, beat[3:2], beat[0]};
        beat_row = beat[1];
      end
      default: begin
        beat_offset = {4'd0, beat[1]};
        beat_row = beat[0];
      end
    endcase
  end

  // write bus register
  logic write_clk;

  perentie_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (tile_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // blocks are aligned to their size, so the offset can be OR-ed into the slot
  always_ff @(posedge write_clk) begin
    wr_eye <= in_tile ? tile_eye : cmd_eye;
    wr_row <= beat_row;
    wr_addr <= {beat_slot, 1'b0} | {2'd0, beat_offset};
    wr_data <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 4'd0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        wr_valid[s] <= tile_write && ((in_tile ? tile_slice : {cmd_y[0], cmd_x[0]}) == 2'(s));
      end
    end
  end

  // retire queue
  assign retire_push = retire_go;
  assign retire_tag = ingress_seq;

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_frame <= 1'b1;
      ingress_seq <= 2'd0;
      cfg_src_width <= SRC_SIZE_RESET;
      cfg_src_height <= SRC_SIZE_RESET;
      cfg_dst_tiles_x <= DST_TILES_RESET;
      cfg_dst_tiles_y <= DST_TILES_RESET;
      last_column <= DST_TILES_RESET - 8'd1;
    end else if (frame_go) begin
      // the ingress buffer put the registers as they stood at the beat's transfer into its data
      last_column <= cmd_data[15:8] - 8'd1;
      wait_frame <= 1'b0;
      ingress_seq <= ingress_seq + 2'd1;
      cfg_src_width <= cmd_data[39:28];
      cfg_src_height <= cmd_data[27:16];
      cfg_dst_tiles_x <= cmd_data[15:8];
      cfg_dst_tiles_y <= cmd_data[7:0];
    end
  end

  assign waiting_for_frame = wait_frame;

  // MESH tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_word <= 1'b0;
      for (int t = 0; t < 4; t++) begin
        mesh_open[t] <= 1'b0;
      end
    end else begin
      if (advance) begin
        mesh_word <= 1'b0;
      end else if (mesh_step && clean && !mesh_error) begin
        mesh_word <= 1'b1;
      end
      if (frame_go) begin
        for (int t = 0; t < 4; t++) begin
          mesh_open[t] <= 1'b0;
        end
      end else if (mesh_go_exec) begin
        mesh_open[mesh_track] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_go_exec) begin
      mesh_row[mesh_track] <= cmd_y;
      mesh_next[mesh_track] <= cmd_x[7:2] + 6'd1;
    end
  end

  // stream errors and the deadlock watch
  assign deadlock_raise = ingress_waiting && stat_waiting
                       && (deadlock_count == 11'(DEADLOCK_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 3'd0;
      deadlock_count <= 11'd0;
    end else begin
      if (error_raise) begin
        errors[ERROR_RETIRE] <= retire_error;
        errors[ERROR_FRAMING] <= framing_error;
      end
      if (deadlock_raise) begin
        errors[ERROR_DEADLOCK] <= 1'b1;
      end
      if (ingress_waiting && stat_waiting) begin
        deadlock_count <= deadlock_count + 11'd1;
      end else begin
        deadlock_count <= 11'd0;
      end
    end
  end

endmodule
