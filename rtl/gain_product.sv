// Arm phase times gain

module gain_product
  import field_mapper_pkg::*;
#(
  parameter bit SUBTRACT = 1'b0,
  parameter int PRODUCT_BITS = UNWRAPPED_BITS + GAIN_BITS + 1
) (
  input  logic signed [UNWRAPPED_BITS-1:0] unwrapped,
  input  logic signed [THETA_BITS-1:0]     theta,
  input  logic [GAIN_BITS-1:0]             gain,
  output logic [PRODUCT_BITS-1:0]          sum,
  output logic [PRODUCT_BITS-1:0]          carry
);

  localparam int ROWS = GAIN_BITS;

  // Live bits of each row
  function automatic logic [64*ROWS-1:0] row_live();
    logic [64*ROWS-1:0] masks;
    for (int b = 0; b < GAIN_BITS; b++) begin
      masks[64*b +: 64] = 64'((2 ** UNWRAPPED_BITS) - 1) << b;
    end
    return masks;
  endfunction

  // Offset of every flipped sign bit and the rounding half code, in row 0
  // The rows need -4095 x 2^17, and with 2^17 for rounding this is 2^30 + 2^29 + 2^18 modulo 2^31.
  localparam logic [64*ROWS-1:0] ROW_FIXED = (64*ROWS)'((2 ** 30) + (2 ** 29) + (2 ** 18));

  logic [ROWS-1:0][PRODUCT_BITS-1:0] rows;
  logic signed [UNWRAPPED_BITS-1:0]   phase;

  // Arm phase, Uk + theta for arm A and Uk - theta for arm B
  if (SUBTRACT) begin : g_minus
    assign phase = unwrapped - UNWRAPPED_BITS'(theta);
  end else begin : g_plus
    assign phase = unwrapped + UNWRAPPED_BITS'(theta);
  end

  // Partial products, each with its sign bit flipped
  for (genvar b = 0; b < GAIN_BITS; b++) begin : g_row
    logic [UNWRAPPED_BITS-1:0] partial;

    assign partial = gain[b] ? phase : '0;
    assign rows[b] = PRODUCT_BITS'({!partial[UNWRAPPED_BITS-1], partial[UNWRAPPED_BITS-2:0]}) << b;
  end

  carry_save_tree #(
    .ROWS (ROWS),
    .WIDTH(PRODUCT_BITS),
    .LIVE (row_live()),
    .FIXED(ROW_FIXED),
    .GATE_LEVELS(field_mapper_grade_pkg::PRODUCT_GATE_LEVELS),
    .GATE_FIRST_BIT(field_mapper_grade_pkg::PRODUCT_GATE_FIRST_BIT),
    .SLVT_CELLS(field_mapper_grade_pkg::SLVT_ADDER_CELLS)
  ) u_tree (
    .rows (rows),
    .bits ('0),
    .sum  (sum),
    .carry(carry),
    .total()
  );

endmodule
