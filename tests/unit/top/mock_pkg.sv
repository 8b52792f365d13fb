// State shared by the testbench and the partition stand-ins
package mock_pkg;

  import perentie_pkg::*;

  typedef struct {
    longint      cycle;
    logic [1:0]  kind;
    logic        eye;
    logic [15:0] addr;
    logic [63:0] data;
  } load_record_t;

  typedef struct {
    longint       cycle;
    int           slice;
    logic         eye;
    logic         row;
    logic [6:0]   addr;
    logic [127:0] data;
  } write_record_t;

  longint cycle;

  // resolve engine stand-in: walker status, driven by the testbench
  logic stat_done_request;
  logic stat_frame_start_request;
  logic stat_waiting_level;
  logic stat_busy_level;

  // resolve engine stand-in: request lanes for the next cycle
  logic [EYES*BLEND_LANES-1:0]          lane_valid;
  logic [EYES*BLEND_LANES*2-1:0]        lane_slice;
  logic [EYES*BLEND_LANES*REQ_BITS-1:0] lane_data;

  // resolve engine stand-in: pixels still to send
  int pixels_left;
  int pixels_sent;

  load_record_t  loads[$];
  write_record_t writes[$];

  // what a stand-in slice returns for a request
  function automatic logic [RET_BITS-1:0] sample_for(input int slice, input int eye,
                                                      input logic [REQ_BITS-1:0] request);
    return {9'd0, 2'(slice), 1'(eye), request};
  endfunction

endpackage
