// Walker frame sequence, next display tile to finish, and completed frames
module tbr_walker_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stat_frame_start,
  input  logic        stat_done,
  input  logic [7:0]  cfg_dst_tiles_x,
  input  logic [7:0]  cfg_dst_tiles_y,

  output logic [1:0]  walker_seq,
  output logic [7:0]  walker_column,
  output logic [7:0]  walker_row,
  output logic [15:0] frame_count
);

  logic [7:0] last_column;
  logic [7:0] last_row;
  logic       running;
  logic       row_end;
  logic       frame_end;
  logic       frame_done;

  assign row_end = walker_column == last_column;
  assign frame_end = row_end && (walker_row == last_row);

  // A display tile finished in the cycle that the next frame starts still belongs to the
  // old frame, so it is counted before the position is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_seq <= 2'd0;
      walker_column <= 8'd0;
      walker_row <= 8'd0;
      last_column <= 8'd0;
      last_row <= 8'd0;
      running <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= stat_done && running && frame_end;
      if (stat_done && running) begin
        if (row_end) begin
          walker_column <= 8'd0;
          walker_row <= walker_row + 8'd1;
        end else begin
          walker_column <= walker_column + 8'd1;
        end
        if (frame_end) begin
          running <= 1'b0;
        end
      end
      if (stat_frame_start) begin
        walker_seq <= walker_seq + 2'd1;
        walker_column <= 8'd0;
        walker_row <= 8'd0;
        last_column <= cfg_dst_tiles_x - 8'd1;
        last_row <= cfg_dst_tiles_y - 8'd1;
        running <= 1'b1;
      end
    end
  end

  // frames completed, a cycle after the last display tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule
