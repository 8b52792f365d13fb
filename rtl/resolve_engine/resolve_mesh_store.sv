// Mesh store of one eye: vertex RAM, vertex tracking and corner fetch.
// Vertex row v lives in buffer v & 1. For each buffer we keep the tag (frame
// sequence and row) and loaded count of the row being written, and the tag and
// count of the row it overwrites, so a vertex can be judged present for its frame.
// The fetch reads the four corners of a display tile one by one, each only once
// present, and a mesh load takes the RAM ahead of a read.
module resolve_mesh_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load_mesh,
  input  logic [15:0] load_address,
  input  logic [63:0] load_data,
  input  logic [1:0]  load_sequence,

  input  logic        fetch_start,
  input  logic [7:0]  fetch_column,
  input  logic [7:0]  fetch_row,
  input  logic [1:0]  frame_sequence,

  output logic [31:0] vertex,
  output logic [1:0]  vertex_index,
  output logic        vertex_strobe,
  output logic        corners_done,
  output logic        vertex_missing
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_CHECK,
    FETCH_CAPTURE
  } fetch_state_t;

  // vertex tracking
  logic [1:0]       current_valid;
  logic [1:0][9:0]  current_tag;
  logic [1:0][8:0]  current_count;
  logic [1:0]       previous_valid;
  logic [1:0][9:0]  previous_tag;
  logic [1:0][8:0]  previous_count;

  logic [7:0] load_column;
  logic [7:0] load_row;
  logic       load_buffer;
  logic [9:0] load_tag;
  logic [8:0] load_count;

  assign load_column = load_address[7:0];
  assign load_row = load_address[15:8];
  assign load_buffer = load_row[0];
  assign load_tag = {load_sequence, load_row};
  assign load_count = {1'b0, load_column} + 9'd2;

  // per buffer: the count moves on every word, the tags only when a new row starts
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic word;
    logic new_row;
    logic count_clk;
    logic row_clk;

    assign word = load_mesh && (load_buffer == index);
    assign new_row = word && !(current_valid[index] && (current_tag[index] == load_tag));

    perentie_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (word || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    perentie_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (new_row || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    logic       row_valid;
    logic [9:0] row_tag;
    logic [8:0] row_count;
    logic       overwritten_valid;
    logic [9:0] overwritten_tag;
    logic [8:0] overwritten_count;

    always_ff @(posedge count_clk) begin
      row_count <= load_count;
    end

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_valid <= 1'b0;
        overwritten_valid <= 1'b0;
      end else begin
        overwritten_valid <= row_valid;
        overwritten_tag <= row_tag;
        overwritten_count <= row_count;
        row_valid <= 1'b1;
        row_tag <= load_tag;
      end
    end

    assign current_valid[index] = row_valid;
    assign current_tag[index] = row_tag;
    assign current_count[index] = row_count;
    assign previous_valid[index] = overwritten_valid;
    assign previous_tag[index] = overwritten_tag;
    assign previous_count[index] = overwritten_count;
  end

  // corner fetch
  fetch_state_t fetch_state;
  logic [1:0]   corner;
  logic [7:0]   column;
  logic [7:0]   row;
  logic         high_half;
  logic [1:0]   next_corner;

  logic       buffer;
  logic [9:0] wanted_tag;
  logic       in_current;
  logic       in_previous;
  logic       present;
  logic       read;

  assign buffer = row[0];
  assign wanted_tag = {frame_sequence, row};

  // a vertex of the overwritten row is intact until the new row reaches its column
  assign in_current = current_valid[buffer] && (current_tag[buffer] == wanted_tag)
                      && ({1'b0, column} < current_count[buffer]);
  assign in_previous = previous_valid[buffer] && (previous_tag[buffer] == wanted_tag)
                       && ({1'b0, column} < previous_count[buffer])
                       && ({1'b0, column} >= current_count[buffer]);
  assign present = in_current || in_previous;

  assign read = (fetch_state == FETCH_CHECK) && present && !load_mesh;
  assign next_corner = corner + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      corners_done <= 1'b0;
      corner <= 2'd0;
    end else if (fetch_start) begin
      fetch_state <= FETCH_CHECK;
      corners_done <= 1'b0;
      corner <= 2'd0;
      column <= fetch_column;
      row <= fetch_row;
    end else begin
      case (fetch_state)
        FETCH_CHECK: begin
          if (read) begin
            fetch_state <= FETCH_CAPTURE;
            high_half <= column[0];
          end
        end
        FETCH_CAPTURE: begin
          corner <= next_corner;
          column <= fetch_column + {7'd0, next_corner[0]};
          row <= fetch_row + {7'd0, next_corner[1]};
          if (corner == 2'd3) begin
            fetch_state <= FETCH_IDLE;
            corners_done <= 1'b1;
          end else begin
            fetch_state <= FETCH_CHECK;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign vertex_missing = (fetch_state == FETCH_CHECK) && !present;

  // vertex RAM
  logic [63:0] read_data;

  resolve_mesh_ram u_ram (
    .clk       (clk),
    .enable    (load_mesh || read),
    .write     (load_mesh),
    .address   (load_mesh ? {load_row[0], load_column[7:1]} : {row[0], column[7:1]}),
    .write_data(load_data),
    .read_data (read_data)
  );

  assign vertex = high_half ? read_data[63:32] : read_data[31:0];
  assign vertex_index = corner;
  assign vertex_strobe = (fetch_state == FETCH_CAPTURE);

endmodule
