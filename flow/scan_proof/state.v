// A storage element cut out of the proof: its inputs are compared, its output is shared
(* blackbox *)
module scan_proof_state (input clock, input next, input set, input reset, output state);
endmodule
