// Weight delay line: what the blend needs of each issued cycle, delayed by the round trip
module resolve_weight_delay
  import perentie_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             request_valid,
  input  logic                             request_half,
  input  logic                             request_two_cycle,
  input  logic                             request_sof,
  input  logic                             request_last,
  input  logic                             request_frame_last,
  input  logic [EYES-1:0]                  need_x,
  input  logic [EYES-1:0]                  need_y,
  input  logic [EYES-1:0][7:0]             weight_x,
  input  logic [EYES-1:0][7:0]             weight_y,
  input  logic [EYES-1:0][BLEND_LANES-1:0] issued_lanes,

  output logic                             return_valid,
  output logic                             return_half,
  output logic                             return_two_cycle,
  output logic                             return_sof,
  output logic                             return_last,
  output logic                             return_frame_last,
  output logic [EYES-1:0]                  return_need_x,
  output logic [EYES-1:0]                  return_need_y,
  output logic [EYES-1:0][7:0]             return_weight_x,
  output logic [EYES-1:0][7:0]             return_weight_y,
  output logic [EYES-1:0][BLEND_LANES-1:0] return_lanes
);

  // The weights must meet the returned samples at the blend. A round trip past its
  // maximum names a module that does not exist, which stops elaboration in every tool.
  if (ROUND_TRIP > MAX_ROUND_TRIP) begin : g_round_trip_too_long
    round_trip_exceeds_maximum u_check ();
  end

  typedef struct packed {
    logic                             half;
    logic                             two_cycle;
    logic                             sof;
    logic                             last;
    logic                             frame_last;
    logic [EYES-1:0]                  need_x;
    logic [EYES-1:0]                  need_y;
    logic [EYES-1:0][7:0]             weight_x;
    logic [EYES-1:0][7:0]             weight_y;
  } cycle_info_t;

  // stage 0 sits beside the request register, stage ROUND_TRIP beside the return register
  logic [ROUND_TRIP:0]                     stage_valid;
  cycle_info_t [ROUND_TRIP:0]              stage_info;
  logic [ROUND_TRIP:1][EYES-1:0][BLEND_LANES-1:0] stage_lanes;
  logic                                    line_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ROUND_TRIP-1:0], request_valid};
    end
  end

  perentie_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (request_valid || (|stage_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    stage_info[0] <= {request_half, request_two_cycle, request_sof, request_last, request_frame_last,
                      need_x, need_y, weight_x, weight_y};
    stage_lanes[1] <= issued_lanes;
    for (int stage = 1; stage <= ROUND_TRIP; stage++) begin
      stage_info[stage] <= stage_info[stage - 1];
    end
    for (int stage = 2; stage <= ROUND_TRIP; stage++) begin
      stage_lanes[stage] <= stage_lanes[stage - 1];
    end
  end

  assign return_valid = stage_valid[ROUND_TRIP];
  assign return_half = stage_info[ROUND_TRIP].half;
  assign return_two_cycle = stage_info[ROUND_TRIP].two_cycle;
  assign return_sof = stage_info[ROUND_TRIP].sof;
  assign return_last = stage_info[ROUND_TRIP].last;
  assign return_frame_last = stage_info[ROUND_TRIP].frame_last;
  assign return_need_x = stage_info[ROUND_TRIP].need_x;
  assign return_need_y = stage_info[ROUND_TRIP].need_y;
  assign return_weight_x = stage_info[ROUND_TRIP].weight_x;
  assign return_weight_y = stage_info[ROUND_TRIP].weight_y;
  assign return_lanes = stage_lanes[ROUND_TRIP];

endmodule
