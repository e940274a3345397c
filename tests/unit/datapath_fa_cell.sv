// Full adder cells of both threshold flavours for unit simulation

module FAx1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  input  logic CI,
  output logic SN,
  output logic CON
);

  assign SN = !(A ^ B ^ CI);
  assign CON = !((A & B) | (A & CI) | (B & CI));

endmodule

module FAx1_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  input  logic CI,
  output logic SN,
  output logic CON
);

  assign SN = !(A ^ B ^ CI);
  assign CON = !((A & B) | (A & CI) | (B & CI));

endmodule
