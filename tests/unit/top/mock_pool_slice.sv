// Stand-in for pool_slice: registers its ports, logs macro writes, returns tagged samples
module pool_slice
  import perentie_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,

  input  logic [EYES-1:0]          req_valid,
  input  logic [EYES*REQ_BITS-1:0] req_data,
  output logic [EYES-1:0]          ret_valid,
  output logic [EYES*RET_BITS-1:0] ret_data,

  input  logic                     wr_valid,
  input  logic                     wr_eye,
  input  logic                     wr_row,
  input  logic [6:0]               wr_addr,
  input  logic [127:0]             wr_data
);

  int slice_number;

  // the slice number follows "u_slice_" in the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    slice_number = -1;
    for (int k = 0; k + 8 < path.len(); k++) begin
      if (path.substr(k, k + 7) == "u_slice_") begin
        slice_number = int'(path[k + 8]) - 48;
      end
    end
  end

  // write port register, and the macro write one edge later
  logic         write_valid;
  logic         write_eye;
  logic         write_row;
  logic [6:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
    write_eye <= wr_eye;
    write_row <= wr_row;
    write_addr <= wr_addr;
    write_data <= wr_data;
    if (write_valid && rst_n) begin
      mock_pkg::writes.push_back('{mock_pkg::cycle, slice_number, write_eye, write_row, write_addr,
                                   write_data});
    end
  end

  // request register in cycle 1, sample out from cycle SLICE_LATENCY
  logic [EYES-1:0]          valid_line [SLICE_LATENCY];
  logic [EYES*RET_BITS-1:0] data_line [SLICE_LATENCY];

  always_ff @(posedge clk) begin
    for (int e = 0; e < EYES; e++) begin
      valid_line[0][e] <= req_valid[e] && rst_n;
      data_line[0][e*RET_BITS +: RET_BITS] <= mock_pkg::sample_for(slice_number, e,
                                                                   req_data[e*REQ_BITS +: REQ_BITS]);
    end
    for (int d = 1; d < SLICE_LATENCY; d++) begin
      valid_line[d] <= valid_line[d-1];
      data_line[d] <= data_line[d-1];
    end
  end

  assign ret_valid = valid_line[SLICE_LATENCY-1];
  assign ret_data = data_line[SLICE_LATENCY-1];
  assign scan_out = 2'd0;

endmodule
