// Cases for flow/reset_xlock.py, written by hand in the form that Yosys writes a mapped netlist.
// t: a toggle whose synchronous reset is folded as (QN & rst_n) | (QN & !QN): 0 during reset in
//    two values, unknown in simulation; the pass must gate it.
// u: named as a reset register, but its D is its own QN with no reset at all; no proof exists, so
//    the pass must leave it.
// w: the same folded form as t, but named as a register that resets to 1; rst_n low forces its D
//    to 0, so the proof fails on the value and the pass must leave it.
module reset_xlock_cases(clk, rst_n, a, t_q, u_q, w_q);
  input clk;
  input rst_n;
  input a;
  output t_q;
  output u_q;
  output w_q;
  wire t_qn;
  wire t_keep;
  wire t_not;
  wire t_self;
  wire t_d;
  wire u_qn;
  wire w_qn;
  wire w_keep;
  wire w_not;
  wire w_self;
  wire w_d;
  AND2x2_ASAP7_75t_R t_and (.A(t_qn), .B(rst_n), .Y(t_keep));
  INVx1_ASAP7_75t_R t_inv (.A(t_qn), .Y(t_not));
  AND2x2_ASAP7_75t_R t_cancel (.A(t_qn), .B(t_not), .Y(t_self));
  OR2x2_ASAP7_75t_R t_or (.A(t_keep), .B(t_self), .Y(t_d));
  DFFHQNx1_ASAP7_75t_L \t$_SDFF_PN0_  (.CLK(clk), .D(t_d), .QN(t_qn));
  DFFHQNx1_ASAP7_75t_L \u$_SDFF_PN0_  (.CLK(clk), .D(u_qn), .QN(u_qn));
  AND2x2_ASAP7_75t_R w_and (.A(w_qn), .B(rst_n), .Y(w_keep));
  INVx1_ASAP7_75t_R w_inv (.A(w_qn), .Y(w_not));
  AND2x2_ASAP7_75t_R w_cancel (.A(w_qn), .B(w_not), .Y(w_self));
  OR2x2_ASAP7_75t_R w_or (.A(w_keep), .B(w_self), .Y(w_d));
  DFFHQNx1_ASAP7_75t_L \w$_SDFF_PN1_  (.CLK(clk), .D(w_d), .QN(w_qn));
  assign t_q = t_qn;
  assign u_q = u_qn;
  assign w_q = w_qn;
endmodule
