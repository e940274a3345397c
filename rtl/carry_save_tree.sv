// Carry-save adder tree

module carry_save_tree #(
  parameter int          ROWS = 3,
  parameter int          WIDTH = 8,
  parameter bit          RESOLVE = 1'b0,
  parameter logic [64*ROWS-1:0] LIVE = '1,
  parameter logic [64*ROWS-1:0] FIXED = '0,
  parameter logic [15:0]        GATE_LEVELS = '0,
  parameter int                 GATE_FIRST_BIT = 0,
  parameter bit                 SLVT_CELLS = 1'b0
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  input  logic [ROWS-3:0]            bits,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry,
  output logic [WIDTH-1:0]           total
);

  // Live and fixed bits of the input rows come 64 bits a row, row 0 lowest.
  // Bit l - 1 of GATE_LEVELS builds the full adders of level l from gates, in the columns from GATE_FIRST_BIT up,
  // and the others from the kit's cell, in its SLVT flavour when SLVT_CELLS is set.

  // Row properties after a number of levels
  // A bit is live or fixed at a known value, and the live bits of a row are all true or all inverted.
  localparam int LIVE_MASK = 0;
  localparam int FIXED_VALUE = 1;
  localparam int INVERTED = 2;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int compressors_before(int levels);
    int count;
    int compressors;
    count = ROWS;
    compressors = 0;
    for (int level = 0; level < levels; level++) begin
      compressors = compressors + count / 3;
      count = count - count / 3;
    end
    return compressors;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic logic majority(logic a, logic b, logic d);
    return (a & b) | (a & d) | (b & d);
  endfunction

  // Follow every row's live bits, fixed bits and polarity through the levels
  function automatic logic [WIDTH-1:0] row_property(int levels, int row, int kind);
    logic [WIDTH-1:0] live [ROWS];
    logic [WIDTH-1:0] fixed [ROWS];
    logic             inverted [ROWS];
    logic [WIDTH-1:0] next_live [ROWS];
    logic [WIDTH-1:0] next_fixed [ROWS];
    logic             next_inverted [ROWS];
    int               count;
    int               groups;
    logic [WIDTH-1:0] sum_live;
    logic [WIDTH-1:0] sum_fixed;
    logic [WIDTH-1:0] carry_live;
    logic [WIDTH-1:0] carry_fixed;
    logic             any_fixed;
    logic             odd_fixed;
    int               live_count;
    for (int r = 0; r < ROWS; r++) begin
      live[r] = LIVE[64*r +: WIDTH];
      fixed[r] = FIXED[64*r +: WIDTH] & ~LIVE[64*r +: WIDTH];
      inverted[r] = 1'b0;
    end
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      for (int c = 0; c < groups; c++) begin
        sum_live = '0;
        sum_fixed = '0;
        carry_live = WIDTH'(1);
        carry_fixed = '0;
        for (int i = 0; i < WIDTH; i++) begin
          live_count = int'(live[3*c][i]) + int'(live[3*c+1][i]) + int'(live[3*c+2][i]);
          any_fixed = fixed[3*c][i] | fixed[3*c+1][i] | fixed[3*c+2][i];
          odd_fixed = fixed[3*c][i] ^ fixed[3*c+1][i] ^ fixed[3*c+2][i];
          sum_live[i] = (live_count > 0);
          sum_fixed[i] = (live_count > 0) ? 1'b0 : odd_fixed;
          if (i + 1 < WIDTH) begin
            if (live_count >= 2) begin
              carry_live[i+1] = 1'b1;
            end else if (live_count == 1) begin
              // The carry follows the live bit only when the two fixed bits differ
              carry_live[i+1] = odd_fixed;
              carry_fixed[i+1] = odd_fixed ? 1'b0 : any_fixed;
            end else begin
              carry_fixed[i+1] = majority(fixed[3*c][i], fixed[3*c+1][i], fixed[3*c+2][i]);
            end
          end
        end
        next_live[2*c] = sum_live;
        next_fixed[2*c] = sum_fixed;
        next_live[2*c+1] = carry_live;
        next_fixed[2*c+1] = carry_fixed;
        next_inverted[2*c] = !majority(inverted[3*c], inverted[3*c+1], inverted[3*c+2]);
        next_inverted[2*c+1] = next_inverted[2*c];
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_live[r-groups] = live[r];
        next_fixed[r-groups] = fixed[r];
        next_inverted[r-groups] = inverted[r];
      end
      count = count - groups;
      for (int r = 0; r < count; r++) begin
        live[r] = next_live[r];
        fixed[r] = next_fixed[r];
        inverted[r] = next_inverted[r];
      end
    end
    if (kind == LIVE_MASK) begin
      return live[row];
    end
    if (kind == FIXED_VALUE) begin
      return fixed[row];
    end
    return WIDTH'(inverted[row]);
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (l == 0) begin : g_input
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign level_rows[r] = (rows[r] & LIVE[64*r +: WIDTH]) | (FIXED[64*r +: WIDTH] & ~LIVE[64*r +: WIDTH]);
      end
    end else begin : g_compress
      localparam int ABOVE = rows_after(l - 1);
      localparam int GROUPS = ABOVE / 3;
      localparam int FIRST_BIT = compressors_before(l - 1);

      for (genvar c = 0; c < GROUPS; c++) begin : g_group
        localparam logic [WIDTH-1:0] LIVE_A = row_property(l - 1, 3 * c, LIVE_MASK);
        localparam logic [WIDTH-1:0] LIVE_B = row_property(l - 1, 3 * c + 1, LIVE_MASK);
        localparam logic [WIDTH-1:0] LIVE_D = row_property(l - 1, 3 * c + 2, LIVE_MASK);
        localparam logic INVERTED_A = (row_property(l - 1, 3 * c, INVERTED) != 0);
        localparam logic INVERTED_B = (row_property(l - 1, 3 * c + 1, INVERTED) != 0);
        localparam logic INVERTED_D = (row_property(l - 1, 3 * c + 2, INVERTED) != 0);
        localparam logic MOSTLY_INVERTED = majority(INVERTED_A, INVERTED_B, INVERTED_D);
        localparam logic [WIDTH-1:0] SUM_LIVE = row_property(l, 2 * c, LIVE_MASK);
        localparam logic [WIDTH-1:0] SUM_FIXED = row_property(l, 2 * c, FIXED_VALUE);
        localparam logic [WIDTH-1:0] CARRY_LIVE = row_property(l, 2 * c + 1, LIVE_MASK);
        localparam logic [WIDTH-1:0] CARRY_FIXED = row_property(l, 2 * c + 1, FIXED_VALUE);

        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] d;
        logic [WIDTH-1:0] sum_row;
        logic [WIDTH-1:0] carry_row;

        assign a = g_level[l-1].level_rows[3*c];
        assign b = g_level[l-1].level_rows[3*c+1];
        assign d = g_level[l-1].level_rows[3*c+2];

        // Each carry row has a free bit 0, which takes one of the weight-one bits.
        assign carry_row[0] = bits[FIRST_BIT+c] ^ !MOSTLY_INVERTED;

        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
          if (LIVE_A[i] && LIVE_B[i] && LIVE_D[i] && i + 1 < WIDTH) begin : g_cell
            // Match the polarities, then let the cell invert both outputs
            full_adder #(
              .CELL(!(GATE_LEVELS[l-1] && i >= GATE_FIRST_BIT)),
              .SLVT(SLVT_CELLS)
            ) u_adder (
              .a      (a[i] ^ (INVERTED_A != MOSTLY_INVERTED)),
              .b      (b[i] ^ (INVERTED_B != MOSTLY_INVERTED)),
              .c      (d[i] ^ (INVERTED_D != MOSTLY_INVERTED)),
              .sum_n  (sum_row[i]),
              .carry_n(carry_row[i+1])
            );
          end else begin : g_logic
            logic true_a;
            logic true_b;
            logic true_d;

            assign true_a = a[i] ^ (LIVE_A[i] && INVERTED_A);
            assign true_b = b[i] ^ (LIVE_B[i] && INVERTED_B);
            assign true_d = d[i] ^ (LIVE_D[i] && INVERTED_D);
            assign sum_row[i] = SUM_LIVE[i] ? (true_a ^ true_b ^ true_d ^ !MOSTLY_INVERTED) : SUM_FIXED[i];

            if (i + 1 < WIDTH) begin : g_carry
              assign carry_row[i+1] = CARRY_LIVE[i+1] ? (majority(true_a, true_b, true_d) ^ !MOSTLY_INVERTED) : CARRY_FIXED[i+1];
            end
          end
        end

        assign level_rows[2*c] = sum_row;
        assign level_rows[2*c+1] = carry_row;
      end

      // Pass the rows left over
      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
        assign level_rows[r-GROUPS] = g_level[l-1].level_rows[r];
      end
    end
  end

  // Return both rows true
  localparam logic [WIDTH-1:0] SUM_LIVE = row_property(LEVELS, 0, LIVE_MASK);
  localparam logic [WIDTH-1:0] SUM_FIXED = row_property(LEVELS, 0, FIXED_VALUE);
  localparam logic SUM_INVERTED = (row_property(LEVELS, 0, INVERTED) != 0);
  localparam logic [WIDTH-1:0] CARRY_LIVE = row_property(LEVELS, 1, LIVE_MASK);
  localparam logic [WIDTH-1:0] CARRY_FIXED = row_property(LEVELS, 1, FIXED_VALUE);
  localparam logic CARRY_INVERTED = (row_property(LEVELS, 1, INVERTED) != 0);

  assign sum = ((g_level[LEVELS].level_rows[0] ^ {WIDTH{SUM_INVERTED}}) & SUM_LIVE) | SUM_FIXED;
  assign carry = ((g_level[LEVELS].level_rows[1] ^ {WIDTH{CARRY_INVERTED}}) & CARRY_LIVE) | CARRY_FIXED;

  // Add the two rows here when asked, so that synthesis sees the adder with the cells that feed it
  if (RESOLVE) begin : g_resolve
    assign total = sum + carry;
  end else begin : g_open
    assign total = '0;
  end

endmodule
