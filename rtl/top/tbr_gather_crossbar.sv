// Gather crossbar: request lanes to slices, and slice samples back to lanes.
// Each slice takes, per eye, the one valid lane that names it. The lane's slice number and
// valid are delayed by the slice latency to pick the sample that returns for it. There is
// no register on either crossing, only the select delay line.
module tbr_gather_crossbar
  import perentie_pkg::*;
#(
  parameter int LANES = BLEND_LANES
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // resolve engine side
  input  logic [EYES*LANES-1:0]              lane_req_valid,
  input  logic [EYES*LANES*2-1:0]            lane_req_slice,
  input  logic [EYES*LANES*REQ_BITS-1:0]     lane_req_data,
  output logic [EYES*LANES-1:0]              lane_ret_valid,
  output logic [EYES*LANES*RET_BITS-1:0]     lane_ret_data,

  // slice side, slice s at index s
  output logic [SLICES*EYES-1:0]             slice_req_valid,
  output logic [SLICES*EYES*REQ_BITS-1:0]    slice_req_data,
  input  logic [SLICES*EYES-1:0]             slice_ret_valid,
  input  logic [SLICES*EYES*RET_BITS-1:0]    slice_ret_data
);

  // requests, as an AND-OR of one-hot selects
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < EYES; e++) begin
        logic                selected;
        logic [REQ_BITS-1:0] data;
        selected = 1'b0;
        data = '0;
        for (int l = 0; l < LANES; l++) begin
          logic hit;
          hit = lane_req_valid[e*LANES + l] && (lane_req_slice[2*(e*LANES + l) +: 2] == 2'(s));
          selected = selected | hit;
          data = data | ({REQ_BITS{hit}} & lane_req_data[(e*LANES + l)*REQ_BITS +: REQ_BITS]);
        end
        slice_req_valid[s*EYES + e] = selected;
        slice_req_data[(s*EYES + e)*REQ_BITS +: REQ_BITS] = data;
      end
    end
  end

  // select delay line
  logic [EYES*LANES-1:0]   delay_valid [SLICE_LATENCY];
  logic [EYES*LANES*2-1:0] delay_slice [SLICE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < SLICE_LATENCY; d++) begin
        delay_valid[d] <= '0;
      end
    end else begin
      delay_valid[0] <= lane_req_valid;
      for (int d = 1; d < SLICE_LATENCY; d++) begin
        delay_valid[d] <= delay_valid[d-1];
      end
    end
    delay_slice[0] <= lane_req_slice;
    for (int d = 1; d < SLICE_LATENCY; d++) begin
      delay_slice[d] <= delay_slice[d-1];
    end
  end

  // returns, likewise
  always_comb begin
    for (int e = 0; e < EYES; e++) begin
      for (int l = 0; l < LANES; l++) begin
        logic                valid;
        logic [RET_BITS-1:0] data;
        valid = 1'b0;
        data = '0;
        for (int s = 0; s < SLICES; s++) begin
          logic hit;
          hit = delay_slice[SLICE_LATENCY-1][2*(e*LANES + l) +: 2] == 2'(s);
          valid = valid | (hit & slice_ret_valid[s*EYES + e]);
          data = data | ({RET_BITS{hit}} & slice_ret_data[(s*EYES + e)*RET_BITS +: RET_BITS]);
        end
        lane_ret_valid[e*LANES + l] = valid && delay_valid[SLICE_LATENCY-1][e*LANES + l];
        lane_ret_data[(e*LANES + l)*RET_BITS +: RET_BITS] = data;
      end
    end
  end

endmodule
