// Full adder

module full_adder #(
  parameter bit CELL = 1'b1,
  parameter bit SLVT = 1'b0
) (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic sum_n,
  output logic carry_n
);

  // The kit's full-adder cell, or logic that synthesis maps to gates
  // FAx1 takes 0.204 um2 against about 0.45 um2 as gates, but at SS its weak outputs cost 65 to 126 ps a level
  // against about 50 ps as gates. The grade's package chooses the build of each tree and level, and the cell's
  // threshold flavour: the SLVT cell has the same area and is faster.
  if (CELL && SLVT) begin : g_cell_slvt
    FAx1_ASAP7_75t_SL u_cell (
      .A  (a),
      .B  (b),
      .CI (c),
      .SN (sum_n),
      .CON(carry_n)
    );
  end else if (CELL) begin : g_cell
    FAx1_ASAP7_75t_L u_cell (
      .A  (a),
      .B  (b),
      .CI (c),
      .SN (sum_n),
      .CON(carry_n)
    );
  end else begin : g_gates
    assign sum_n = !(a ^ b ^ c);
    assign carry_n = !((a & b) | (a & c) | (b & c));
  end

endmodule
