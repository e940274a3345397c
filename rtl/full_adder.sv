// Full adder

module full_adder (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic sum_n,
  output logic carry_n
);

  // Leave the mapping to synthesis
  // The kit's FAx1 takes about 110 ps a level at SS with its weak outputs, so the trees time faster as gates.
  assign sum_n = !(a ^ b ^ c);
  assign carry_n = !((a & b) | (a & c) | (b & c));

endmodule
