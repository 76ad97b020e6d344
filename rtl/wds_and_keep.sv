// ==========================================================================
// wds_and_keep.sv : AND gate kept through synthesis
// ==========================================================================
// The qualifier must stay the last gate in front of the destination, so
// that a toggling foreign input cannot glitch through while it is 0.
module wds_and_keep (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_R u_and (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
