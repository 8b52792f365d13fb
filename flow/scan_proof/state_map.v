// Storage primitives as cut points: each becomes a scan_proof_state box

(* techmap_celltype = "$_DFF_P_ $_DFF_N_" *)
module scan_proof_flop (input C, input D, output Q);
  scan_proof_state _TECHMAP_REPLACE_ (.clock(C), .next(D), .set(1'b0), .reset(1'b0), .state(Q));
endmodule

(* techmap_celltype = "$_DFFSR_NNN_ $_DFFSR_NNP_ $_DFFSR_NPN_ $_DFFSR_NPP_ $_DFFSR_PNN_ $_DFFSR_PNP_ $_DFFSR_PPN_ $_DFFSR_PPP_" *)
module scan_proof_flop_set_reset (input C, input S, input R, input D, output Q);
  scan_proof_state _TECHMAP_REPLACE_ (.clock(C), .next(D), .set(S), .reset(R), .state(Q));
endmodule

(* techmap_celltype = "$_DLATCH_P_ $_DLATCH_N_" *)
module scan_proof_latch (input E, input D, output Q);
  scan_proof_state _TECHMAP_REPLACE_ (.clock(E), .next(D), .set(1'b0), .reset(1'b0), .state(Q));
endmodule
