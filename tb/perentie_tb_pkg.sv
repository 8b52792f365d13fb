// Testbench constants and helpers, taken from the interface specification
`timescale 1ns/1ps
package perentie_tb_pkg;

  // case arrays
  localparam int STREAM_DEPTH = 131072;
  localparam int PIXEL_DEPTH = 131072;
  localparam int CONFIG_DEPTH = 64;
  localparam int META_WORDS = 8;

  // meta.hex words
  localparam int META_BEATS = 0;
  localparam int META_PIXELS = 1;
  localparam int META_WRITES = 2;
  localparam int META_LAST_FRAME_BEAT = 3;
  localparam int META_LAST_FRAME_PIXEL = 4;
  localparam int META_STATUS = 5;
  localparam int META_FRAMES = 6;
  localparam int META_STREAM_WRITES = 7;

  // tile stream commands
  localparam logic [1:0] KIND_TILE = 2'd0;
  localparam logic [1:0] KIND_MESH = 2'd1;
  localparam logic [1:0] KIND_RETIRE = 2'd2;
  localparam logic [1:0] KIND_FRAME = 2'd3;

  // register ring
  localparam int NODE_DELAY = 8;
  localparam logic [1:0] RING_RESERVED = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;

  localparam int STATUS_OK = 0;
  localparam int STATUS_NOT_READY = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_NO_REGISTER = 3;
  localparam int NO_RESPONSE = -1;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SRC_WIDTH = 8'h02;
  localparam logic [7:0] REG_SRC_HEIGHT = 8'h03;
  localparam logic [7:0] REG_DST_TILES_X = 8'h04;
  localparam logic [7:0] REG_DST_TILES_Y = 8'h05;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h06;
  localparam logic [7:0] REG_SCRATCH = 8'h07;

  localparam logic [7:0] ID_PART = 8'h7B;
  localparam logic [15:0] SRC_SIZE_RESET = 16'd3240;
  localparam logic [15:0] DST_TILES_RESET = 16'd203;

  // STATUS bits
  localparam logic [15:0] STATUS_ERRORS = 16'h0007;
  localparam logic [15:0] STATUS_WALKER_BUSY = 16'h0010;
  localparam logic [15:0] STATUS_WAITING_FRAME = 16'h0020;

  // stall patterns of pix_tready
  localparam int READY_ALWAYS = 0;
  localparam int READY_PERIODIC = 1;
  localparam int READY_LIGHT = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_NEVER = 4;

  localparam int FAILURE_LIMIT = 10;

  int unsigned failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("note: %s (at %0.3f ns)", message, $realtime);
  endfunction

  // xorshift32, so that a run repeats whatever seeds the simulator's own generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h2545_F491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string status_name(input int status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_NOT_READY: return "NOT_READY";
      STATUS_BUSY: return "BUSY";
      STATUS_NO_REGISTER: return "NO_REGISTER";
      NO_RESPONSE: return "no response";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

endpackage
