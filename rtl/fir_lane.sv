// Predistortion FIR lane

module fir_lane
  import field_mapper_pkg::*;
#(
  parameter int LANE = 0,
  parameter int PAIR_BITS = COEFF_BITS + 1,
  parameter int PAIR3_BITS = COEFF3_BITS + 1
) (
  input  logic                          clk,
  input  logic                          advance,
  input  logic                          scan_mode,
  input  logic                          in_valid,
  input  logic                          p1_valid,
  input  logic [2*HISTORY_SYMBOLS-1:0]  history,
  input  logic [(TAPS+1)*PAIR_BITS-1:0]  pair_i,
  input  logic [(TAPS+1)*PAIR_BITS-1:0]  pair_q,
  input  logic [(TAPS+1)*PAIR3_BITS-1:0] pair3_i,
  input  logic [(TAPS+1)*PAIR3_BITS-1:0] pair3_q,
  output logic [SAMPLE_BITS-1:0]        out_i,
  output logic [SAMPLE_BITS-1:0]        out_q
);

  // Taps t - 1 and t see the same symbol when t has the lane's parity, so each row adds one pair.
  localparam int PARITY = LANE % 2;
  localparam int PAIRS = (TAPS - PARITY) / 2 + 1;

  // Pair groups, each compressed to two rows in P1
  localparam int GROUP_PAIRS = 9;
  localparam int GROUPS = (PAIRS + GROUP_PAIRS - 1) / GROUP_PAIRS;

  // Exact sum of every term, plus the rounding one
  localparam int SUM_BITS = $clog2(TAPS * 3 * 2 ** (COEFF_BITS - 1) + 2) + 1;

  function automatic int group_pairs(int group);
    return (PAIRS - group * GROUP_PAIRS < GROUP_PAIRS) ? PAIRS - group * GROUP_PAIRS : GROUP_PAIRS;
  endfunction

  function automatic int group_rows(int group);
    return (group_pairs(group) < 2) ? group_pairs(group) : 2;
  endfunction

  // Each row is unsigned and the rows add to less than pairs x 2^15, so this width is exact.
  function automatic int group_width(int group);
    return (group_pairs(group) <= 2) ? PAIR3_BITS : $clog2(group_pairs(group) * 2 ** PAIR3_BITS);
  endfunction

  function automatic int row_offset(int group);
    int offset;
    offset = 0;
    for (int g = 0; g < group; g++) begin
      offset = offset + group_rows(g);
    end
    return offset;
  endfunction

  localparam int ROWS = row_offset(GROUPS);

  // Offset of the flipped sign bits, -pairs x 2^14
  localparam logic [SUM_BITS-1:0] SIGN_OFFSET = SUM_BITS'(-(PAIRS * 2 ** (PAIR3_BITS - 1)));

  // Live bits of the rows that enter P2, the offset row last
  function automatic logic [64*(ROWS+1)-1:0] final_live();
    logic [64*(ROWS+1)-1:0] masks;
    masks = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int r = row_offset(g); r < row_offset(g + 1); r++) begin
        masks[64*r +: 64] = 64'((2 ** group_width(g)) - 1);
      end
    end
    masks[64*ROWS +: 64] = 64'(3);
    return masks;
  endfunction

  function automatic logic [64*(ROWS+1)-1:0] final_fixed();
    logic [64*(ROWS+1)-1:0] values;
    values = '0;
    values[64*ROWS +: 64] = 64'(SIGN_OFFSET);
    return values;
  endfunction

  logic [PAIRS-1:0][PAIR3_BITS-1:0] term_i;
  logic [PAIRS-1:0][PAIR3_BITS-1:0] term_q;
  logic [PAIRS-1:0]                 negative;
  logic                             p1_clk;
  logic                             p2_clk;
  logic [ROWS-1:0][SUM_BITS-1:0]    p1_rows_i;
  logic [ROWS-1:0][SUM_BITS-1:0]    p1_rows_q;
  logic [ROWS-1:0]                  p1_negative;
  logic [SUM_BITS-1:0]              constant_row;
  logic [SUM_BITS-1:0]              sum_i;
  logic [SUM_BITS-1:0]              carry_i;
  logic [SUM_BITS-1:0]              sum_q;
  logic [SUM_BITS-1:0]              carry_q;

  // Round half to even and saturate
  // The rows hold S + 1, and floor((S + 1 + bit 2 of S + 1) / 4) rounds S / 4 half to even.
  function automatic logic [SAMPLE_BITS-1:0] round_saturate(logic [SUM_BITS-1:0] sum, logic [SUM_BITS-1:0] carry);
    logic                round_bit;
    logic [SUM_BITS-3:0] quotient;
    round_bit = 1'((sum[2:0] + carry[2:0]) >> 2);
    quotient = (SUM_BITS-2)'((sum + carry + SUM_BITS'(round_bit)) >> 2);
    if (quotient[SUM_BITS-3:SAMPLE_BITS-1] == '0 || quotient[SUM_BITS-3:SAMPLE_BITS-1] == '1) begin
      return quotient[SAMPLE_BITS-1:0];
    end
    return {quotient[SUM_BITS-3], {(SAMPLE_BITS-1){!quotient[SUM_BITS-3]}}};
  endfunction

  // Terms of each pair, row p holding taps 2p - 1 + parity and 2p + parity
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int PAIR = 2 * p + PARITY;
    localparam int SYMBOL = 3 - (LANE - PAIR) / 2;

    fir_term u_term (
      .symbol  (history[2*SYMBOL +: 2]),
      .pair_i  (pair_i[PAIR*PAIR_BITS +: PAIR_BITS]),
      .pair_q  (pair_q[PAIR*PAIR_BITS +: PAIR_BITS]),
      .pair3_i (pair3_i[PAIR*PAIR3_BITS +: PAIR3_BITS]),
      .pair3_q (pair3_q[PAIR*PAIR3_BITS +: PAIR3_BITS]),
      .term_i  (term_i[p]),
      .term_q  (term_q[p]),
      .negative(negative[p])
    );
  end

  clock_gate u_gate_p1 (
    .clk        (clk),
    .enable     (advance && in_valid),
    .test_enable(scan_mode),
    .gated_clk  (p1_clk)
  );

  // Compress each pair group to two rows
  // The group's first two negation ones wait for P2, the others fill the free carry bits.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_PAIRS;
    localparam int COUNT = group_pairs(g);
    localparam int KEPT = group_rows(g);
    localparam int WIDTH = group_width(g);
    localparam int OFFSET = row_offset(g);

    logic [KEPT-1:0][WIDTH-1:0] rows_i;
    logic [KEPT-1:0][WIDTH-1:0] rows_q;
    logic [KEPT-1:0][WIDTH-1:0] held_i;
    logic [KEPT-1:0][WIDTH-1:0] held_q;
    logic [KEPT-1:0]            held_negative;

    if (COUNT > 2) begin : g_tree
      logic [COUNT-1:0][WIDTH-1:0] terms_i;
      logic [COUNT-1:0][WIDTH-1:0] terms_q;

      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign terms_i[r] = WIDTH'(term_i[FIRST+r]);
        assign terms_q[r] = WIDTH'(term_q[FIRST+r]);
      end

      carry_save_tree #(
        .ROWS (COUNT),
        .WIDTH(WIDTH),
        .LIVE ({COUNT{64'((2 ** PAIR3_BITS) - 1)}}),
        .GATE_LEVELS(field_mapper_grade_pkg::FIR_GROUP_GATE_LEVELS),
        .SLVT_CELLS(field_mapper_grade_pkg::SLVT_ADDER_CELLS)
      ) u_tree_i (
        .rows (terms_i),
        .bits (negative[FIRST+2 +: COUNT-2]),
        .sum  (rows_i[0]),
        .carry(rows_i[1]),
        .total()
      );

      carry_save_tree #(
        .ROWS (COUNT),
        .WIDTH(WIDTH),
        .LIVE ({COUNT{64'((2 ** PAIR3_BITS) - 1)}}),
        .GATE_LEVELS(field_mapper_grade_pkg::FIR_GROUP_GATE_LEVELS),
        .SLVT_CELLS(field_mapper_grade_pkg::SLVT_ADDER_CELLS)
      ) u_tree_q (
        .rows (terms_q),
        .bits (negative[FIRST+2 +: COUNT-2]),
        .sum  (rows_q[0]),
        .carry(rows_q[1]),
        .total()
      );
    end else begin : g_pass
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign rows_i[r] = term_i[FIRST+r];
        assign rows_q[r] = term_q[FIRST+r];
      end
    end

    // P1 registers
    always_ff @(posedge p1_clk) begin
      held_i <= rows_i;
      held_q <= rows_q;
      held_negative <= negative[FIRST +: KEPT];
    end

    for (genvar r = 0; r < KEPT; r++) begin : g_held
      assign p1_rows_i[OFFSET+r] = SUM_BITS'(held_i[r]);
      assign p1_rows_q[OFFSET+r] = SUM_BITS'(held_q[r]);
    end

    assign p1_negative[OFFSET +: KEPT] = held_negative;
  end

  // Offset row, with the rounding one and row 0's negation one folded in as neg + 1
  assign constant_row = {SIGN_OFFSET[SUM_BITS-1:2], p1_negative[0], !p1_negative[0]};

  // Compress the group rows to two
  carry_save_tree #(
    .ROWS (ROWS + 1),
    .WIDTH(SUM_BITS),
    .LIVE (final_live()),
    .FIXED(final_fixed()),
    .GATE_LEVELS(field_mapper_grade_pkg::FIR_FINAL_GATE_LEVELS),
    .SLVT_CELLS(field_mapper_grade_pkg::SLVT_ADDER_CELLS)
  ) u_final_i (
    .rows ({constant_row, p1_rows_i}),
    .bits (p1_negative[ROWS-1:1]),
    .sum  (sum_i),
    .carry(carry_i),
    .total()
  );

  carry_save_tree #(
    .ROWS (ROWS + 1),
    .WIDTH(SUM_BITS),
    .LIVE (final_live()),
    .FIXED(final_fixed()),
    .GATE_LEVELS(field_mapper_grade_pkg::FIR_FINAL_GATE_LEVELS),
    .SLVT_CELLS(field_mapper_grade_pkg::SLVT_ADDER_CELLS)
  ) u_final_q (
    .rows ({constant_row, p1_rows_q}),
    .bits (p1_negative[ROWS-1:1]),
    .sum  (sum_q),
    .carry(carry_q),
    .total()
  );

  clock_gate u_gate_p2 (
    .clk        (clk),
    .enable     (advance && p1_valid),
    .test_enable(scan_mode),
    .gated_clk  (p2_clk)
  );

  // P2 registers
  always_ff @(posedge p2_clk) begin
    out_i <= round_saturate(sum_i, carry_i);
    out_q <= round_saturate(sum_q, carry_q);
  end

endmodule
