// Flip-flop map for synthesis (DFF_MAP_FILE), used by flow/synth.tcl.
//
// The kit's only flop with a scan twin, DFFHQN, has an inverted output
// alone. A register mapped from $_DFF_P_ keeps its value in the flop, with an
// inverter behind QN, as Yosys's dfflibmap maps it. One that
// flow/flop_polarity.py chose to keep the inverted value has been retyped to
// $__SCA_DFF_INV: its inverter stands in front of D, and QN gives its value.
// ABC folds either inverter into the logic beside it where it can.
//
// The flow's synthesis script takes the flop types to legalize to from the
// module lines of this file, and reads only plain names there. The line in
// the comment below gives it the type; Yosys reads the escaped names after it.
/*
module $_DFF_P_
*/
module \$_DFF_P_ (input D, input C, output Q);
  wire q_n;
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .CLK(C), .QN(q_n));
  \$_NOT_ q_inverter (.A(q_n), .Y(Q));
endmodule

module \$__SCA_DFF_INV (input D, input C, output Q);
  wire d_n;
  \$_NOT_ d_inverter (.A(D), .Y(d_n));
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(d_n), .CLK(C), .QN(Q));
endmodule
