// Pixel formatter: 12-bit channels to the 32-bit pixel word of each eye
module resolve_formatter
  import perentie_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     pixel_valid,
  input  logic                                     pixel_sof,
  input  logic                                     pixel_last,
  input  logic [EYES-1:0][3:0][CHANNEL_BITS-1:0]   channel,

  output logic                                     push,
  output logic                                     push_sof,
  output logic                                     push_last,
  output logic [63:0]                              push_word
);

  // every channel rounded to 10 bits
  logic [EYES-1:0][3:0][9:0] rounded;

  always_comb begin
    for (int eye = 0; eye < EYES; eye++) begin
      for (int index = 0; index < 4; index++) begin
        logic [CHANNEL_BITS:0] sum;
        sum = {1'b0, channel[eye][index]} + 13'd2;
        rounded[eye][index] = sum[CHANNEL_BITS] ? 10'd1023 : sum[CHANNEL_BITS-1:2];
      end
    end
  end

  // panel encoding: nine segments, picked by the leading one, 16 steps in each
  function automatic logic [9:0] encode_entry(input int segment, input int step);
    int low;
    int high;
    int value;
    low = int'(perentie_rev_pkg::ENCODE_KNOT[segment]);
    high = int'(perentie_rev_pkg::ENCODE_KNOT[segment + 1]);
    value = low + (((high - low) * step) >> 4);
    if (value > 1023) begin
      value = 1023;
    end
    return 10'(value);
  endfunction

  function automatic logic [143:0][9:0] encode_table();
    for (int segment = 0; segment < 9; segment++) begin
      for (int step = 0; step < 16; step++) begin
        encode_table[16 * segment + step] = encode_entry(segment, step);
      end
    end
  endfunction

  if (!perentie_rev_pkg::LINEARIZE) begin : g_base
    always_comb begin
      for (int eye = 0; eye < EYES; eye++) begin
        push_word[32 * eye +: 32] = {rounded[eye][3][9:8], rounded[eye][2], rounded[eye][1],
                                     rounded[eye][0]};
      end
    end

    assign push = pixel_valid;
    assign push_sof = pixel_sof;
    assign push_last = pixel_last;
  end else begin : g_final
    localparam logic [143:0][9:0] ENCODE_TABLE = encode_table();

    // segment and step of each colour channel, alpha already rounded
    logic                        encode_valid;
    logic                        encode_sof;
    logic                        encode_last;
    logic [EYES-1:0][2:0][3:0]   encode_segment;
    logic [EYES-1:0][2:0][3:0]   encode_step;
    logic [EYES-1:0][1:0]        encode_alpha;
    logic                        encode_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        encode_valid <= 1'b0;
      end else begin
        encode_valid <= pixel_valid;
      end
    end

    perentie_clock_gate u_encode_gate (
      .clk        (clk),
      .enable     (pixel_valid || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (encode_clk)
    );

    always_ff @(posedge encode_clk) begin
      encode_sof <= pixel_sof;
      encode_last <= pixel_last;
      for (int eye = 0; eye < EYES; eye++) begin
        encode_alpha[eye] <= rounded[eye][3][9:8];
        for (int index = 0; index < 3; index++) begin
          encode_segment[eye][index] <= 4'd0;
          encode_step[eye][index] <= channel[eye][index][3:0];
          for (int bit_index = 4; bit_index < CHANNEL_BITS; bit_index++) begin
            if (channel[eye][index][bit_index]) begin
              encode_segment[eye][index] <= 4'(bit_index - 3);
              encode_step[eye][index] <= 4'(channel[eye][index] >> (bit_index - 4));
            end
          end
        end
      end
    end

    always_comb begin
      for (int eye = 0; eye < EYES; eye++) begin
        push_word[32 * eye +: 32] = {encode_alpha[eye],
                                     ENCODE_TABLE[{encode_segment[eye][2], encode_step[eye][2]}],
                                     ENCODE_TABLE[{encode_segment[eye][1], encode_step[eye][1]}],
                                     ENCODE_TABLE[{encode_segment[eye][0], encode_step[eye][0]}]};
      end
    end

    assign push = encode_valid;
    assign push_sof = encode_sof;
    assign push_last = encode_last;
  end

endmodule
