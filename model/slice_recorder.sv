// Records the ports of u_slice_0 on every rising edge of the top-level testbench's run
`timescale 1ns/1ps
module slice_recorder;

  perentie_tbr_tb bench ();

  int handle = 0;
  longint edges = 0;

  initial begin
    string path;

    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "slice_recorder needs +trace=PATH");
    end
    handle = $fopen(path, "w");
    if (handle == 0) begin
      $fatal(1, "slice_recorder cannot write %s", path);
    end
  end

  // The slice's flops take these values on this edge, so they are read
  // before the edge's own updates, as a flop reads them.
  always @(posedge bench.clk) begin
    edges++;
    $fwrite(handle, "%0d %h %h %h %h %h %h %h %h %h %h %h %h\n", edges,
            bench.dut.u_slice_0.rst_n, bench.dut.u_slice_0.scan_en, bench.dut.u_slice_0.scan_in,
            bench.dut.u_slice_0.req_valid, bench.dut.u_slice_0.req_data,
            bench.dut.u_slice_0.wr_valid, bench.dut.u_slice_0.wr_eye, bench.dut.u_slice_0.wr_row,
            bench.dut.u_slice_0.wr_addr, bench.dut.u_slice_0.wr_data,
            bench.dut.u_slice_0.ret_valid, bench.dut.u_slice_0.ret_data);
  end

  final begin
    $fwrite(handle, "end %0d %.3f\n", edges, $realtime);
    $fclose(handle);
  end

endmodule
