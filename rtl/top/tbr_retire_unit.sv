// Retire queue and the engine that frees retired tiles in stream order.
// The head RETIRE waits until the walker has finished its display tile in the RETIRE's
// frame. Its four tile fields are then taken one at a time: the field is registered, the
// resident table is read, and the block is returned, the entry cleared and a LOAD_CLEAR
// queued. A tile that is still being written or whose publish has not left waits, so a clear
// never overtakes the publish of the same entry.
module tbr_retire_unit
  import perentie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the command register
  input  logic         push,
  input  logic [1:0]   push_tag,
  input  logic [7:0]   push_x,
  input  logic [7:0]   push_y,
  input  logic [127:0] push_tiles,
  output logic         full,
  output logic         idle,

  // walker progress
  input  logic [1:0]   walker_seq,
  input  logic [7:0]   walker_column,
  input  logic [7:0]   walker_row,

  // allocator
  output logic         lookup_eye,
  output logic [7:0]   lookup_x,
  output logic [7:0]   lookup_y,
  input  logic         lookup_hit,
  output logic         free_valid,
  input  logic         alloc_pending,

  // entries that must not be freed yet
  input  logic         tile_busy,
  input  logic         tile_eye,
  input  logic [5:0]   tile_entry,
  input  logic         publish_busy,
  input  logic         publish_eye,
  input  logic [5:0]   publish_entry,

  // LOAD_CLEAR towards the load arbiter
  output logic         clear_valid,
  output logic         clear_eye,
  output logic [5:0]   clear_entry,
  input  logic         clear_grant
);

  localparam int DEPTH = RETIRE_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FIELD_BITS = 18;
  localparam int ENTRY_BITS = 2 + 8 + 8 + 4 * FIELD_BITS;

  logic [ENTRY_BITS-1:0]   queue [DEPTH];
  logic [ENTRY_BITS-1:0]   incoming;
  logic [ENTRY_BITS-1:0]   head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    pop;

  // entry: tag, display tile, then per tile {valid, eye, ty, tx}
  always_comb begin
    incoming[ENTRY_BITS-1 -: 18] = {push_tag, push_y, push_x};
    for (int n = 0; n < 4; n++) begin
      incoming[FIELD_BITS*n +: FIELD_BITS] = {push_tiles[32*n+31], push_tiles[32*n+16],
                                              push_tiles[32*n+15 -: 8], push_tiles[32*n+7 -: 8]};
    end
  end

  // storage
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic gated_clk;

    perentie_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && (write_pointer == POINTER_BITS'(k))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= incoming;
    end

    assign queue[k] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign full = count == (POINTER_BITS+1)'(DEPTH);
  assign idle = (count == '0) && !clear_valid;

  // head entry
  logic [1:0]            head_tag;
  logic [7:0]            head_x;
  logic [7:0]            head_y;
  logic [FIELD_BITS-1:0] field;
  logic [1:0]            field_index;
  logic [1:0]            phase;
  logic                  head_refresh;
  logic                  head_done;
  logic [1:0]            age;
  logic                  passed;

  assign head = queue[read_pointer];
  assign head_tag = head[ENTRY_BITS-1 -: 2];
  assign head_y = head[ENTRY_BITS-3 -: 8];
  assign head_x = head[ENTRY_BITS-11 -: 8];
  assign field = head[FIELD_BITS*field_index +: FIELD_BITS];

  // Frames are counted modulo 4 and the stream runs at most one frame ahead, so an age
  // of 1 or 2 is an older frame and 3 is the next one.
  assign age = walker_seq - head_tag;
  assign passed = (walker_row > head_y) || ((walker_row == head_y) && (walker_column > head_x));

  // The finished flag is registered, and it is ignored for one cycle after the head
  // changes because it was computed from the previous head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done <= 1'b0;
      head_refresh <= 1'b1;
    end else begin
      head_done <= (count != '0) && ((age == 2'd1) || (age == 2'd2) || ((age == 2'd0) && passed));
      head_refresh <= pop;
    end
  end

  // lookup and free
  logic field_valid;
  logic ready;
  logic conflict;
  logic clear_room;
  logic step;
  logic [5:0] field_entry;

  // the field under lookup is held in a register for the table read, the conflict check
  // and the free
  assign field_valid = field[17];
  assign field_entry = {lookup_y[2:0], lookup_x[2:0]};

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      lookup_eye <= field[16];
      lookup_y <= field[15:8];
      lookup_x <= field[7:0];
    end
  end
  assign ready = (count != '0) && head_done && !head_refresh;
  assign conflict = (tile_busy && (tile_eye == lookup_eye) && (tile_entry == field_entry))
                 || (publish_busy && (publish_eye == lookup_eye) && (publish_entry == field_entry));
  assign clear_room = !clear_valid || clear_grant;

  // phase 0 presents the field, phase 1 waits for the table read, phase 2 decides
  always_comb begin
    free_valid = 1'b0;
    step = 1'b0;
    if (ready) begin
      if (phase == 2'd0) begin
        step = !field_valid;
      end else if (phase == 2'd1) begin
        step = 1'b0;
      end else if (!lookup_hit) begin
        step = 1'b1;
      end else if (!conflict && clear_room && !alloc_pending) begin
        free_valid = 1'b1;
        step = 1'b1;
      end
    end
  end

  assign pop = step && (field_index == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      field_index <= 2'd0;
    end else if (step) begin
      phase <= 2'd0;
      field_index <= field_index + 2'd1;
    end else if (ready && field_valid && (phase != 2'd2)) begin
      phase <= phase + 2'd1;
    end
  end

  // LOAD_CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else if (free_valid) begin
      clear_valid <= 1'b1;
    end else if (clear_grant) begin
      clear_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      clear_eye <= lookup_eye;
      clear_entry <= field_entry;
    end
  end

endmodule
