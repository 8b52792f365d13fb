// Filter unit of one eye. A request is clamped into its tile and turned into one word
// address per bank, the four words are read and the footprint's texels picked out, and each
// channel is filtered bilinearly. Weights and select bits travel with the data, and every
// wide stage register is clock gated by the valid bit of the data it takes.
module quad_filter
  import perentie_pkg::*;
  import perentie_rev_pkg::LINEARIZE;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           req_valid,
  input  logic [REQ_BITS-1:0]            req_data,
  output logic                           ret_valid,
  output logic [RET_BITS-1:0]            ret_data,

  // banks of this eye, index 2 (y & 1) + (x & 1)
  output logic [3:0]                     bank_read_enable,
  output logic [3:0][BANK_ADDR_BITS-1:0] bank_read_address,
  input  logic [3:0][63:0]               bank_read_data
);

  // valid pipeline
  logic request_valid;
  logic address_valid;
  logic read_valid;
  logic texel_valid;
  logic prepared_valid;
  logic lerp_valid;
  logic sample_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      address_valid <= 1'b0;
      read_valid <= 1'b0;
      texel_valid <= 1'b0;
      prepared_valid <= 1'b0;
      lerp_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
      address_valid <= request_valid;
      read_valid <= address_valid;
      texel_valid <= read_valid;
      prepared_valid <= texel_valid;
      lerp_valid <= prepared_valid;
      sample_valid <= lerp_valid;
    end
  end

  // stage clocks
  logic clk_address;
  logic clk_read;
  logic clk_texel;
  logic clk_prepared;
  logic clk_lerp;
  logic clk_sample;

  perentie_clock_gate u_gate_address (
    .clk        (clk),
    .enable     (request_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_address)
  );

  perentie_clock_gate u_gate_read (
    .clk        (clk),
    .enable     (address_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_read)
  );

  perentie_clock_gate u_gate_texel (
    .clk        (clk),
    .enable     (read_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_texel)
  );

  perentie_clock_gate u_gate_prepared (
    .clk        (clk),
    .enable     (texel_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_prepared)
  );

  perentie_clock_gate u_gate_lerp (
    .clk        (clk),
    .enable     (prepared_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_lerp)
  );

  perentie_clock_gate u_gate_sample (
    .clk        (clk),
    .enable     (lerp_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_sample)
  );

  // request register (cycle 1)
  // It loads on every edge, because req_valid comes from the port late in the cycle and can't reach a
  // clock gate or the selects of a load enable in time. The next stage takes it only with request_valid.
  logic [REQ_BITS-1:0] request;

  always_ff @(posedge clk) begin
    request <= req_data;
  end

  logic [5:0] slot;
  logic [1:0] density;

  assign slot = request[REQ_SLOT_LSB +: 6];
  assign density = request[REQ_DENSITY_LSB +: 2];

  // footprint in the tile
  logic [3:0] first_x;
  logic [3:0] first_y;
  logic [8:0] weight_x;
  logic [8:0] weight_y;

  tap_clamp u_clamp_x (
    .coordinate(request[REQ_X0_LSB +: 6]),
    .fraction  (request[REQ_FX_LSB +: 8]),
    .density   (density),
    .first     (first_x),
    .odd_weight(weight_x)
  );

  tap_clamp u_clamp_y (
    .coordinate(request[REQ_Y0_LSB +: 6]),
    .fraction  (request[REQ_FY_LSB +: 8]),
    .density   (density),
    .first     (first_y),
    .odd_weight(weight_y)
  );

  // tap of each parity
  logic [1:0][3:0] column;
  logic [1:0][3:0] row;

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    assign column[parity] = (first_x[0] == parity[0]) ? first_x : first_x + 4'd1;
    assign row[parity] = (first_y[0] == parity[0]) ? first_y : first_y + 4'd1;
  end

  // word address 2 slot + (y >> 1)(W >> 2) + (x >> 2)
  logic [1:0][BANK_ADDR_BITS-1:0] row_offset;
  logic [3:0][BANK_ADDR_BITS-1:0] address;

  for (genvar parity = 0; parity < 2; parity++) begin : g_row_offset
    logic [2:0] word_row;

    assign word_row = row[parity][3:1];

    assign row_offset[parity] = (density == DENSITY_FULL) ? BANK_ADDR_BITS'({word_row, 2'b00})
                              : (density == DENSITY_HALF) ? BANK_ADDR_BITS'({word_row[1:0], 1'b0})
                              : BANK_ADDR_BITS'(word_row[0]);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_address
    assign address[bank] = {slot, 1'b0} + row_offset[bank / 2] + BANK_ADDR_BITS'(column[bank % 2][3:2]);
  end

  // address register (cycle 2), taken by the macro at the end of the cycle
  logic [3:0][BANK_ADDR_BITS-1:0] read_address;
  logic [1:0] address_half;
  logic [8:0] address_weight_x;
  logic [8:0] address_weight_y;

  always_ff @(posedge clk_address) begin
    read_address <= address;
    address_half[0] <= column[0][1];
    address_half[1] <= column[1][1];
    address_weight_x <= weight_x;
    address_weight_y <= weight_y;
  end

  assign bank_read_enable = {4{address_valid}};
  assign bank_read_address = read_address;

  // select bits and weights beside the macro read (cycle 3)
  logic [1:0] read_half;
  logic [8:0] read_weight_x;
  logic [8:0] read_weight_y;

  always_ff @(posedge clk_read) begin
    read_half <= address_half;
    read_weight_x <= address_weight_x;
    read_weight_y <= address_weight_y;
  end

  // texel of each bank, which is also the tap order
  logic [3:0][31:0] tap;

  for (genvar bank = 0; bank < 4; bank++) begin : g_tap
    assign tap[bank] = read_half[bank % 2] ? bank_read_data[bank][63:32] : bank_read_data[bank][31:0];
  end

  // A weight w of 0 to 256 is taken as 256 h + s with s a signed byte, so
  // h = w >= 128 and s = w mod 256.
  logic swap_x;
  logic swap_y;

  assign swap_x = read_weight_x[8] || read_weight_x[7];
  assign swap_y = read_weight_y[8] || read_weight_y[7];

  logic [3:0] x_one;
  logic [3:0] x_two;
  logic [3:0] x_negative;
  logic [3:0] y_one;
  logic [3:0] y_two;
  logic [3:0] y_negative;

  booth_encode u_encode_x (
    .weight  (read_weight_x[7:0]),
    .one     (x_one),
    .two     (x_two),
    .negative(x_negative)
  );

  booth_encode u_encode_y (
    .weight  (read_weight_y[7:0]),
    .one     (y_one),
    .two     (y_two),
    .negative(y_negative)
  );

  // texel register (cycle 4)
  logic [3:0][31:0] texel_tap;
  logic       texel_swap_x;
  logic       texel_swap_y;
  logic [3:0] texel_x_one;
  logic [3:0] texel_x_two;
  logic [3:0] texel_x_negative;
  logic [3:0] texel_y_one;
  logic [3:0] texel_y_two;
  logic [3:0] texel_y_negative;

  always_ff @(posedge clk_texel) begin
    texel_tap <= tap;
    texel_swap_x <= swap_x;
    texel_swap_y <= swap_y;
    texel_x_one <= x_one;
    texel_x_two <= x_two;
    texel_x_negative <= x_negative;
    texel_y_one <= y_one;
    texel_y_two <= y_two;
    texel_y_negative <= y_negative;
  end

  // weights for the row filter (cycle 5) and column filter (cycle 6)
  logic       prepared_swap_y;
  logic [3:0] prepared_x_one;
  logic [3:0] prepared_x_two;
  logic [3:0] prepared_x_negative;
  logic [3:0] prepared_y_one;
  logic [3:0] prepared_y_two;
  logic [3:0] prepared_y_negative;
  logic [3:0] lerp_y_one;
  logic [3:0] lerp_y_two;
  logic [3:0] lerp_y_negative;

  always_ff @(posedge clk_prepared) begin
    prepared_swap_y <= texel_swap_y;
    prepared_x_one <= texel_x_one;
    prepared_x_two <= texel_x_two;
    prepared_x_negative <= texel_x_negative;
    prepared_y_one <= texel_y_one;
    prepared_y_two <= texel_y_two;
    prepared_y_negative <= texel_y_negative;
  end

  always_ff @(posedge clk_lerp) begin
    lerp_y_one <= prepared_y_one;
    lerp_y_two <= prepared_y_two;
    lerp_y_negative <= prepared_y_negative;
  end

  // channels R, G, B, A; alpha is never linearized
  logic [RET_BITS-1:0] sample;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [7:0] tap_code [4];

    for (genvar index = 0; index < 4; index++) begin : g_code
      assign tap_code[index] = texel_tap[index][8*channel +: 8];
    end

    bilinear_channel #(
      .LINEARIZE(LINEARIZE && (channel < 3))
    ) u_channel (
      .clk_prepared(clk_prepared),
      .clk_lerp    (clk_lerp),
      .clk_sample  (clk_sample),
      .tap_code    (tap_code),
      .swap_x      (texel_swap_x),
      .x_one       (prepared_x_one),
      .x_two       (prepared_x_two),
      .x_negative  (prepared_x_negative),
      .swap_y      (prepared_swap_y),
      .y_one       (lerp_y_one),
      .y_two       (lerp_y_two),
      .y_negative  (lerp_y_negative),
      .value       (sample[CHANNEL_BITS*channel +: CHANNEL_BITS])
    );
  end

  // A longer SLICE_LATENCY is taken up by extra stages at the port.
  localparam int EXTRA_STAGES = SLICE_LATENCY - 7;

  logic [EXTRA_STAGES:0]               delay_valid;
  logic [EXTRA_STAGES:0][RET_BITS-1:0] delay_sample;

  assign delay_valid[0] = sample_valid;
  assign delay_sample[0] = sample;

  for (genvar stage = 1; stage <= EXTRA_STAGES; stage++) begin : g_extra
    logic clk_extra;

    perentie_clock_gate u_gate_extra (
      .clk        (clk),
      .enable     (delay_valid[stage-1] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (clk_extra)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_valid[stage] <= 1'b0;
      end else begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end

    always_ff @(posedge clk_extra) begin
      delay_sample[stage] <= delay_sample[stage-1];
    end
  end

  assign ret_valid = delay_valid[EXTRA_STAGES];
  assign ret_data = delay_sample[EXTRA_STAGES];

endmodule
