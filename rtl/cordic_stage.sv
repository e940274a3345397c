// CORDIC stage of two micro-rotations

module cordic_stage #(
  parameter int FIRST = 0,
  parameter bit FOLD = 1'b0,
  parameter int X_BITS = 15,
  parameter int Y_IN_BITS = 14,
  parameter int Y_MIDDLE_BITS = 14,
  parameter int Y_OUT_BITS = 14
) (
  input  logic                         clk,
  input  logic                         advance,
  input  logic                         scan_mode,
  input  logic                         in_valid,
  input  logic        [X_BITS-1:0]     x_in,
  input  logic signed [Y_IN_BITS-1:0]  y_in,
  input  logic        [FIRST:0]        decisions_in,
  output logic        [X_BITS-1:0]     x_out,
  output logic signed [Y_OUT_BITS-1:0] y_out,
  output logic        [FIRST+2:0]      decisions_out
);

  localparam int WIDE_BITS = Y_IN_BITS + 3;

  logic                            positive_first;
  logic        [X_BITS-1:0]        x_middle;
  logic signed [Y_MIDDLE_BITS-1:0] y_middle;
  logic                            positive_second;
  logic        [X_BITS-1:0]        x_next;
  logic signed [Y_OUT_BITS-1:0]    y_next;
  logic                            stage_clk;

  // Fold the left half plane by half a turn, with two guard bits, and make the first rotation
  // In the first stage x_in and y_in carry the sample, and decisions_in its sign. The fold and rotation
  // 0 together give X = 4 (|I| + |Q|) and Y = 4 (|Q| - |I|) or 4 (|I| - |Q|), so each is one sum of the
  // ones' complements with the negation ones as carries, and no negation waits for its own carry.
  if (FOLD) begin : g_fold
    logic                    sign_i;
    logic                    sign_q;
    logic [Y_IN_BITS-1:0]    ones_i;
    logic [Y_IN_BITS-1:0]    ones_q;
    logic [Y_IN_BITS:0]      magnitude_sum;
    logic [Y_IN_BITS-1:0]    q_less_i;
    logic [Y_IN_BITS-1:0]    i_less_q;

    assign sign_i = decisions_in[0];
    assign sign_q = y_in[Y_IN_BITS-1];
    assign ones_i = x_in[Y_IN_BITS-1:0] ^ {Y_IN_BITS{sign_i}};
    assign ones_q = y_in ^ {Y_IN_BITS{sign_q}};
    assign magnitude_sum = (Y_IN_BITS+1)'(ones_i) + (Y_IN_BITS+1)'(ones_q) + (Y_IN_BITS+1)'(sign_i) + (Y_IN_BITS+1)'(sign_q);
    assign q_less_i = ones_q + ~ones_i + Y_IN_BITS'(sign_q) + Y_IN_BITS'(!sign_i);
    assign i_less_q = ones_i + ~ones_q + Y_IN_BITS'(sign_i) + Y_IN_BITS'(!sign_q);

    // The folded Q is never negative when it is zero or when the fold flips a negative Q
    assign positive_first = sign_i ? (sign_q || (y_in == '0)) : !sign_q;
    assign x_middle = X_BITS'({magnitude_sum, 2'b00});
    assign y_middle = Y_MIDDLE_BITS'(positive_first ? {q_less_i, 2'b00} : {i_less_q, 2'b00});
  end else begin : g_rotate
    logic [X_BITS-1:0]           x_first;
    logic signed [WIDE_BITS-1:0] y_first;

    // Rotate toward the x axis, adding or subtracting with the carry-in as the negation one
    // Every result is exact modulo its width, because its true value fits.
    assign x_first = x_in;
    assign y_first = WIDE_BITS'(y_in);
    assign positive_first = !y_first[WIDE_BITS-1];
    assign x_middle = x_first + (X_BITS'(y_first >>> FIRST) ^ {X_BITS{!positive_first}}) + X_BITS'(!positive_first);
    assign y_middle = Y_MIDDLE_BITS'(y_first) + (Y_MIDDLE_BITS'(x_first >> FIRST) ^ {Y_MIDDLE_BITS{positive_first}}) + Y_MIDDLE_BITS'(positive_first);
  end

  assign positive_second = !y_middle[Y_MIDDLE_BITS-1];
  assign x_next = x_middle + (X_BITS'(y_middle >>> (FIRST + 1)) ^ {X_BITS{!positive_second}}) + X_BITS'(!positive_second);
  assign y_next = Y_OUT_BITS'(y_middle) + (Y_OUT_BITS'(x_middle >> (FIRST + 1)) ^ {Y_OUT_BITS{positive_second}}) + Y_OUT_BITS'(positive_second);

  clock_gate u_gate_stage (
    .clk        (clk),
    .enable     (advance && in_valid),
    .test_enable(scan_mode),
    .gated_clk  (stage_clk)
  );

  // Stage registers, with the decisions in place of Z
  always_ff @(posedge stage_clk) begin
    x_out <= x_next;
    y_out <= y_next;
    decisions_out <= {positive_second, positive_first, decisions_in};
  end

endmodule
