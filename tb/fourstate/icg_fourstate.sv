// Stand-in for the kit's integrated clock gate, with its enable checked at every rising clock
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;
  bit reported = 1'b0;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

  // Icarus takes a rise from 0 to X as a clock edge, so the flops behind a gate with an
  // unknown enable would load as if it were open. The bench counts such edges instead.
  always @(posedge CLK) begin
    if (enable_latched === 1'b0 || enable_latched === 1'b1) begin
      perentie_tbr_fourstate_tb.gate_known();
    end else begin
      perentie_tbr_fourstate_tb.gate_unknown($sformatf("%m"), reported);
      reported = reported || perentie_tbr_fourstate_tb.core_checks;
    end
  end

endmodule
