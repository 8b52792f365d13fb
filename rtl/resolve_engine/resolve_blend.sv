// Four-input blend of one eye.
// The weights factor as (256 - wx)(256 - wy), wx (256 - wy), (256 - wx) wy and wx wy,
// so the blend is two lerps across x and one across y, exact before the final round.
// With four lanes both x lerps run at once. With fewer lanes a four-tile pixel
// arrives over two cycles, one x lerp a cycle, and the first result waits for the second.
module resolve_blend
  import perentie_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic [BLEND_LANES-1:0]                    ret_valid,
  input  logic [BLEND_LANES-1:0][RET_BITS-1:0]      ret_data,

  input  logic                                      return_valid,
  input  logic                                      return_half,
  input  logic [BLEND_LANES-1:0]                    return_lanes,
  input  logic                                      need_x,
  input  logic                                      need_y,
  input  logic [7:0]                                weight_x,
  input  logic [7:0]                                weight_y,

  input  logic                                      assemble_valid,
  input  logic                                      lerp_valid,
  input  logic                                      lerp_sum_valid,
  input  logic                                      lerp_first_half,
  input  logic                                      lerp_two_cycle,
  input  logic                                      blend_valid,
  input  logic                                      blend_sum_valid,

  output logic [3:0][CHANNEL_BITS-1:0]              channel
);

  localparam bit BOTH_ROWS = (BLEND_LANES >= 4);
  localparam int LERP_BITS = CHANNEL_BITS + 8;

  // return register; a lane keeps its last sample while it has none
  logic [BLEND_LANES-1:0]                        sample_valid;
  logic [BLEND_LANES-1:0][3:0][CHANNEL_BITS-1:0] lane_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= ret_valid;
    end
  end

  for (genvar lane = 0; lane < BLEND_LANES; lane++) begin : g_return
    // The return register takes a load enable, not a clock gate, because ret_valid comes from the
    // port late in the cycle and a gate's enable is due well ahead of the edge.
    logic [RET_BITS-1:0] sample;

    always_ff @(posedge clk) begin
      if (ret_valid[lane]) begin
        sample <= ret_data[lane];
      end
    end

    assign lane_value[lane] = sample;
  end

  // The checks below start once a reset has been seen. A 32-bit pattern keeps a random power-up
  // state from arming them; synthesis drops the register, since only assertions read it.
  localparam logic [31:0] CHECKS_ARMED = 32'h5A5A_A5A5;
  logic [31:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  // a sample comes back on exactly the lanes that issued a round trip ago
  always_ff @(posedge clk) begin
    if (rst_n && (checks_armed == CHECKS_ARMED)) begin
      assert (sample_valid == (return_valid ? return_lanes : '0));
    end
  end

  // stage clocks
  logic assemble_clk;
  logic lerp_clk;
  logic lerp_sum_clk;
  logic blend_clk;
  logic blend_partial_clk;
  logic blend_sum_clk;

  perentie_clock_gate u_assemble_gate (
    .clk(clk), .enable(return_valid || !rst_n), .test_enable(scan_en), .gated_clk(assemble_clk)
  );
  perentie_clock_gate u_lerp_gate (
    .clk(clk), .enable(assemble_valid || !rst_n), .test_enable(scan_en), .gated_clk(lerp_clk)
  );
  perentie_clock_gate u_lerp_sum_gate (
    .clk(clk), .enable(lerp_valid || !rst_n), .test_enable(scan_en), .gated_clk(lerp_sum_clk)
  );
  perentie_clock_gate u_blend_gate (
    .clk(clk), .enable(lerp_sum_valid || !rst_n), .test_enable(scan_en), .gated_clk(blend_clk)
  );
  perentie_clock_gate u_blend_partial_gate (
    .clk(clk), .enable(blend_valid || !rst_n), .test_enable(scan_en), .gated_clk(blend_partial_clk)
  );
  perentie_clock_gate u_blend_sum_gate (
    .clk(clk), .enable(blend_sum_valid || !rst_n), .test_enable(scan_en), .gated_clk(blend_sum_clk)
  );

  // assemble: base and difference of each x lerp
  logic [3:0][CHANNEL_BITS-1:0]        first_base;
  logic [3:0][CHANNEL_BITS-1:0]        first_other;
  logic [3:0][CHANNEL_BITS-1:0]        second_base;
  logic [3:0][CHANNEL_BITS-1:0]        second_other;
  logic [7:0]                          lerp_weight;
  logic [7:0]                          blend_weight;

  logic [3:0][CHANNEL_BITS-1:0]        first_base_q;
  logic [3:0][CHANNEL_BITS:0]          first_difference_q;
  logic [3:0][CHANNEL_BITS-1:0]        second_base_q;
  logic [3:0][CHANNEL_BITS:0]          second_difference_q;
  logic [7:0]                          lerp_weight_q;
  logic [7:0]                          blend_weight_assemble;

  if (BOTH_ROWS) begin : g_four_lanes
    // home and x neighbour, then y neighbour and diagonal
    always_comb begin
      for (int index = 0; index < 4; index++) begin
        first_base[index] = lane_value[0][index];
        first_other[index] = need_x ? lane_value[1][index] : '0;
        second_base[index] = need_y ? (need_x ? lane_value[2][index] : lane_value[1][index]) : '0;
        second_other[index] = (need_x && need_y) ? lane_value[3][index] : '0;
      end
    end

    assign lerp_weight = weight_x;
    assign blend_weight = weight_y;
  end else begin : g_shared_lerp
    logic                         four;
    logic                         late;
    logic [3:0][CHANNEL_BITS-1:0] held_lane;

    assign four = need_x && need_y;
    assign late = (BLEND_LANES == 3) && four && return_half;

    // with three lanes the y neighbour comes in the first cycle and the diagonal in the second
    if (BLEND_LANES == 3) begin : g_hold_lane
      logic hold_clk;

      perentie_clock_gate u_hold_gate (
        .clk        (clk),
        .enable     ((return_valid && !return_half) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        held_lane <= lane_value[2];
      end
    end else begin : g_no_hold
      assign held_lane = '0;
    end

    // one lerp a cycle: across x, or across y when only the y neighbour is needed
    always_comb begin
      for (int index = 0; index < 4; index++) begin
        first_base[index] = late ? held_lane[index] : lane_value[0][index];
        first_other[index] = late ? lane_value[0][index] : ((need_x || need_y) ? lane_value[1][index] : '0);
        second_base[index] = '0;
        second_other[index] = '0;
      end
    end

    assign lerp_weight = (four || need_x) ? weight_x : weight_y;
    assign blend_weight = four ? weight_y : 8'd0;
  end

  // The lerps read a weight of 128 as -128, so a lerp at 128 starts from the far value.
  always_ff @(posedge assemble_clk) begin
    for (int index = 0; index < 4; index++) begin
      first_base_q[index] <= lerp_weight[7] ? first_other[index] : first_base[index];
      first_difference_q[index] <= {1'b0, first_other[index]} - {1'b0, first_base[index]};
      if (BOTH_ROWS) begin
        second_base_q[index] <= lerp_weight[7] ? second_other[index] : second_base[index];
        second_difference_q[index] <= {1'b0, second_other[index]} - {1'b0, second_base[index]};
      end
    end
    lerp_weight_q <= lerp_weight;
    blend_weight_assemble <= blend_weight;
  end

  // x lerps
  logic [3:0][LERP_BITS-1:0] first_sum;
  logic [3:0][LERP_BITS-1:0] second_sum;

  for (genvar index = 0; index < 4; index++) begin : g_channel
    resolve_lerp #(
      .BASE_BITS(CHANNEL_BITS),
      .ROUND    (1'b0)
    ) u_first (
      .stage_1_clk(lerp_clk),
      .stage_2_clk(lerp_sum_clk),
      .start      (first_base_q[index]),
      .difference (first_difference_q[index]),
      .weight     (lerp_weight_q),
      .result     (first_sum[index])
    );

    if (BOTH_ROWS) begin : g_second
      resolve_lerp #(
        .BASE_BITS(CHANNEL_BITS),
        .ROUND    (1'b0)
      ) u_second (
        .stage_1_clk(lerp_clk),
        .stage_2_clk(lerp_sum_clk),
        .start      (second_base_q[index]),
        .difference (second_difference_q[index]),
        .weight     (lerp_weight_q),
        .result     (second_sum[index])
      );
    end else begin : g_no_second
      assign second_sum[index] = '0;
    end
  end

  // y weight travels beside the x lerp
  logic [7:0] blend_weight_lerp;
  logic [7:0] blend_weight_sum;

  always_ff @(posedge lerp_clk) begin
    blend_weight_lerp <= blend_weight_assemble;
  end

  always_ff @(posedge lerp_sum_clk) begin
    blend_weight_sum <= blend_weight_lerp;
  end

  // y lerp input: the upper x result and the step to the lower one
  logic [3:0][LERP_BITS-1:0] upper;
  logic [3:0][LERP_BITS-1:0] lower;
  logic [3:0][LERP_BITS-1:0] blend_base;
  logic [3:0][LERP_BITS:0]   blend_difference;
  logic [7:0]                blend_weight_q;

  if (BOTH_ROWS) begin : g_rows_together
    assign upper = first_sum;
    assign lower = second_sum;
  end else begin : g_rows_apart
    logic [3:0][LERP_BITS-1:0] held_sum;
    logic                      held_clk;

    perentie_clock_gate u_held_gate (
      .clk        (clk),
      .enable     ((lerp_sum_valid && lerp_first_half) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_sum <= first_sum;
    end

    // a one-cycle pixel blends with itself at weight zero
    assign upper = lerp_two_cycle ? held_sum : first_sum;
    assign lower = first_sum;
  end

  always_ff @(posedge blend_clk) begin
    for (int index = 0; index < 4; index++) begin
      blend_base[index] <= blend_weight_sum[7] ? lower[index] : upper[index];
      blend_difference[index] <= {1'b0, lower[index]} - {1'b0, upper[index]};
    end
    blend_weight_q <= blend_weight_sum;
  end

  // y lerp with rounding
  for (genvar index = 0; index < 4; index++) begin : g_blend
    logic [LERP_BITS+7:0] blend_sum;

    resolve_lerp #(
      .BASE_BITS(LERP_BITS),
      .ROUND    (1'b1)
    ) u_blend (
      .stage_1_clk(blend_partial_clk),
      .stage_2_clk(blend_sum_clk),
      .start      (blend_base[index]),
      .difference (blend_difference[index]),
      .weight     (blend_weight_q),
      .result     (blend_sum)
    );

    assign channel[index] = blend_sum[LERP_BITS+7:16];
  end

endmodule
