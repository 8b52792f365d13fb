// Protocol checks on the stream ports and the run's watchdog
`timescale 1ns/1ps
module port_checks
  import perentie_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_tvalid,
  input  logic         tile_tready,
  input  logic [127:0] tile_tdata,
  input  logic [23:0]  tile_tuser,
  input  logic         tile_tlast,
  input  logic         pix_tvalid,
  input  logic         pix_tready,
  input  logic [63:0]  pix_tdata,
  input  logic [0:0]   pix_tuser,
  input  logic         pix_tlast,
  input  logic         ring_in_valid,
  input  logic         ring_out_valid
);

  localparam longint QUIET_LIMIT = 40000;
  localparam longint RUN_LIMIT = 1500000;

  // set by the test while STATUS shows a stream error
  bit error_seen = 1'b0;

  longint cycle = 0;
  longint quiet = 0;
  int reset_edges = 0;
  int since_release = 3;
  int early_pixels = 0;
  int early_tiles = 0;

  bit pix_held = 1'b0;
  logic [65:0] pix_last_offer = '0;
  bit tile_held = 1'b0;
  logic [152:0] tile_last_offer = '0;

  always @(posedge clk) begin
    cycle++;

    // reset
    if (!rst_n) begin
      // With synchronous resets inside, the outputs fall on the first edge after
      // rst_n falls, so the checks start on the second one.
      if (reset_edges >= 1) begin
        if (tile_tready) begin
          fail("tile_tready high while rst_n is low");
        end
        if (pix_tvalid) begin
          fail("pix_tvalid high while rst_n is low");
        end
      end else begin
        if (tile_tvalid && tile_tready) begin
          early_tiles++;
        end
        if (pix_tvalid && pix_tready) begin
          early_pixels++;
        end
      end
      reset_edges++;
      since_release = 0;
    end else begin
      if (since_release < 3 && tile_tready) begin
        fail($sformatf("tile_tready high on edge %0d after rst_n rose, inside the synchronizer's release",
                       since_release + 1));
      end
      if (since_release < 3) begin
        since_release++;
      end
      reset_edges = 0;
    end

    // stream errors
    if (error_seen && rst_n && tile_tready) begin
      fail("tile_tready high after a stream error");
    end

    // pixel stream held while not ready
    if (pix_held && rst_n) begin
      if (!pix_tvalid) begin
        fail("pix_tvalid fell before the beat was taken");
      end else if ({pix_tuser, pix_tlast, pix_tdata} != pix_last_offer) begin
        fail($sformatf("pixel beat changed while pix_tready was low: %h then %h", pix_last_offer,
                       {pix_tuser, pix_tlast, pix_tdata}));
      end
    end
    pix_held = pix_tvalid && !pix_tready && rst_n;
    pix_last_offer = {pix_tuser, pix_tlast, pix_tdata};

    // The bench's own tile beats. A core reset may end an offer, because a case
    // played after it starts again from its own first beat.
    if (tile_held && rst_n && (!tile_tvalid || {tile_tlast, tile_tuser, tile_tdata} != tile_last_offer)) begin
      fail("testbench withdrew or changed a tile beat before it was taken");
    end
    tile_held = tile_tvalid && !tile_tready && rst_n;
    tile_last_offer = {tile_tlast, tile_tuser, tile_tdata};

    // watchdog
    if ((tile_tvalid && tile_tready) || (pix_tvalid && pix_tready) || ring_in_valid || ring_out_valid) begin
      quiet = 0;
    end else begin
      quiet++;
    end
    if (quiet > QUIET_LIMIT) begin
      $display("BENCH FAIL watchdog: nothing moved on any port for %0d cycles", QUIET_LIMIT);
      $finish;
    end
    if (cycle > RUN_LIMIT) begin
      $display("BENCH FAIL watchdog: run passed %0d cycles", RUN_LIMIT);
      $finish;
    end
  end

endmodule
