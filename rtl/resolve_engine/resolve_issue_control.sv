// Pixel issue: stage valid bits from the walker to the tile stage, and the issue decision.
// Stages W, C, G and I move together and hold together while the pixel at I cannot
// issue. A pixel issues when both eyes have their descriptors, an output credit is
// free and the tile stage P is not busy with the second cycle of the previous pixel.
module resolve_issue_control
  import perentie_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            walker_valid,
  input  logic            walker_sof,
  input  logic            walker_last,
  input  logic            walker_frame_last,
  input  logic            walker_parity,

  input  logic [EYES-1:0] tiles_ready,
  input  logic [EYES-1:0] four_tiles,
  input  logic            credit_available,
  input  logic            current_parity,

  output logic            advance,
  output logic            issue,
  output logic            swap,
  output logic            geometry_parity,
  output logic            lookup_valid,

  output logic            request_valid,
  output logic            request_half,
  output logic            request_two_cycle,
  output logic            request_sof,
  output logic            request_last,
  output logic            request_frame_last,

  output logic            descriptor_waiting,
  output logic            stages_occupied
);

  typedef struct packed {
    logic valid;
    logic sof;
    logic last;
    logic frame_last;
    logic parity;
  } pixel_meta_t;

  pixel_meta_t clamp_meta;
  pixel_meta_t geometry_meta;
  logic        lookup_valid_q;
  logic        lookup_sof;
  logic        lookup_last;
  logic        lookup_frame_last;
  logic        request_busy;

  assign request_busy = request_valid && request_two_cycle && !request_half;
  assign issue = lookup_valid_q && (&tiles_ready) && credit_available && !request_busy;
  assign advance = !lookup_valid_q || issue;

  // the first pixel of a display tile takes its window bank along into I
  assign swap = advance && geometry_meta.valid && (geometry_meta.parity != current_parity);

  assign geometry_parity = geometry_meta.parity;
  assign lookup_valid = lookup_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_meta <= '0;
      geometry_meta <= '0;
      lookup_valid_q <= 1'b0;
      lookup_sof <= 1'b0;
      lookup_last <= 1'b0;
      lookup_frame_last <= 1'b0;
    end else if (advance) begin
      clamp_meta <= {walker_valid, walker_sof, walker_last, walker_frame_last, walker_parity};
      geometry_meta <= clamp_meta;
      lookup_valid_q <= geometry_meta.valid;
      lookup_sof <= geometry_meta.sof;
      lookup_last <= geometry_meta.last;
      lookup_frame_last <= geometry_meta.frame_last;
    end
  end

  // tile stage: a pixel with more tiles than lanes in either eye takes two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_half <= 1'b0;
      request_two_cycle <= 1'b0;
      request_sof <= 1'b0;
      request_last <= 1'b0;
      request_frame_last <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
      request_half <= 1'b0;
      request_two_cycle <= (BLEND_LANES < 4) && (|four_tiles);
      request_sof <= lookup_sof;
      request_last <= lookup_last;
      request_frame_last <= lookup_frame_last;
    end else if (request_busy) begin
      request_half <= 1'b1;
    end else begin
      request_valid <= 1'b0;
    end
  end

  assign descriptor_waiting = lookup_valid_q && !(&tiles_ready);

  // A pixel in stage C, G or I: while one waits at I for an output credit, the walker is held by
  // pix_tready, not by a missing vertex.
  assign stages_occupied = clamp_meta.valid || geometry_meta.valid || lookup_valid_q;

endmodule
