// Pixel bookkeeping from the return register to the formatter, and the done pulses
module resolve_pixel_track (
  input  logic clk,
  input  logic rst_n,

  input  logic return_valid,
  input  logic return_half,
  input  logic return_two_cycle,
  input  logic return_sof,
  input  logic return_last,
  input  logic return_frame_last,

  output logic assemble_valid,
  output logic lerp_valid,
  output logic lerp_sum_valid,
  output logic lerp_first_half,
  output logic lerp_two_cycle,
  output logic blend_valid,
  output logic blend_sum_valid,

  output logic pixel_valid,
  output logic pixel_sof,
  output logic pixel_last,

  output logic stat_done,
  output logic frame_done
);

  typedef struct packed {
    logic valid;
    logic half;
    logic two_cycle;
    logic sof;
    logic last;
    logic frame_last;
  } cycle_meta_t;

  // stages after the return register: assemble, lerp partials, lerp sum, blend input,
  // blend partials, blend sum
  localparam int STAGES = 6;

  cycle_meta_t              return_meta;
  cycle_meta_t [STAGES-1:0] stage_meta;
  logic                     return_complete;

  assign return_meta = {return_valid, return_half, return_two_cycle, return_sof, return_last,
                        return_frame_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_meta <= '0;
    end else begin
      stage_meta <= {stage_meta[STAGES-2:0], return_meta};
    end
  end

  assign assemble_valid = stage_meta[0].valid;
  assign lerp_valid = stage_meta[1].valid;
  assign lerp_sum_valid = stage_meta[2].valid;
  assign lerp_first_half = stage_meta[2].two_cycle && !stage_meta[2].half;
  assign lerp_two_cycle = stage_meta[2].two_cycle;
  assign blend_valid = stage_meta[3].valid;
  assign blend_sum_valid = stage_meta[4].valid;

  // a two-cycle pixel is complete with its second half
  assign pixel_valid = stage_meta[5].valid && (stage_meta[5].half || !stage_meta[5].two_cycle);
  assign pixel_sof = stage_meta[5].sof;
  assign pixel_last = stage_meta[5].last;

  // every sample of a display tile is back with the last cycle of its last pixel
  assign return_complete = return_valid && (return_half || !return_two_cycle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_done <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      stat_done <= return_complete && return_last;
      frame_done <= return_complete && return_frame_last;
    end
  end

endmodule
