// Arm drive

module arm_drive
  import field_mapper_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              port_rst,
  input  logic                              advance,
  input  logic                              scan_mode,
  input  logic                              in_valid,
  input  logic signed [UNWRAPPED_BITS-1:0]  in_unwrapped,
  input  logic signed [THETA_BITS-1:0]      in_theta,
  input  logic [GAIN_BITS-1:0]              gain_a,
  input  logic [GAIN_BITS-1:0]              gain_b,
  input  logic signed [BIAS_BITS-1:0]       bias_a,
  input  logic signed [BIAS_BITS-1:0]       bias_b,
  output logic                              out_valid,
  output logic [2*CODE_BITS-1:0]            out_codes,
  output logic                              busy
);

  // The P12 rows hold the code with 18 fractional bits, rounding half already added, and the bias has 6.
  localparam int PRODUCT_BITS = UNWRAPPED_BITS + GAIN_BITS + 1;
  localparam int CODE_SHIFT = 18;
  localparam int BIAS_SHIFT = 12;
  localparam int LEVEL_BITS = PRODUCT_BITS - CODE_SHIFT;

  // The carry row's bits 5 to 0 are always zero (make formal), so they are not registered.
  localparam int ZERO_CARRY_BITS = 6;

  logic                                p12_valid;
  logic [PRODUCT_BITS-1:0]             sum_a;
  logic [PRODUCT_BITS-1:0]             carry_a;
  logic [PRODUCT_BITS-1:0]             sum_b;
  logic [PRODUCT_BITS-1:0]             carry_b;
  logic                                p12_clk;
  logic [PRODUCT_BITS-1:0]             p12_sum_a;
  logic [PRODUCT_BITS-1:ZERO_CARRY_BITS] p12_carry_a;
  logic [PRODUCT_BITS-1:0]             p12_sum_b;
  logic [PRODUCT_BITS-1:ZERO_CARRY_BITS] p12_carry_b;
  logic [CODE_BITS-1:0]                code_a;
  logic [CODE_BITS-1:0]                code_b;
  logic                                p13_clk;

  // Add bias and clamp the rounded level to a code
  function automatic logic [CODE_BITS-1:0] dac_code(logic [PRODUCT_BITS-1:0] sum, logic [PRODUCT_BITS-1:0] carry, logic signed [BIAS_BITS-1:0] bias);
    logic [PRODUCT_BITS-1:0]      bias_row;
    logic [PRODUCT_BITS-1:0]      half_sum;
    logic [PRODUCT_BITS-1:0]      majority;
    logic signed [LEVEL_BITS-1:0] level;
    bias_row = PRODUCT_BITS'(bias) << BIAS_SHIFT;
    half_sum = sum ^ carry ^ bias_row;
    majority = (sum & carry) | (sum & bias_row) | (carry & bias_row);
    level = signed'(LEVEL_BITS'((half_sum + (majority << 1)) >> CODE_SHIFT));
    if (level < 0) begin
      return '0;
    end
    if (level > (2 ** CODE_BITS - 1)) begin
      return '1;
    end
    return level[CODE_BITS-1:0];
  endfunction

  // Stage valid bits, the output one held low around reset
  always_ff @(posedge clk) begin
    if (rst) begin
      p12_valid <= 1'b0;
    end else if (advance) begin
      p12_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= p12_valid;
    end
  end

  assign busy = p12_valid || out_valid;

  // Arm phases times gains, in carry-save form
  gain_product u_product_a (
    .unwrapped(in_unwrapped),
    .theta    (in_theta),
    .gain     (gain_a),
    .sum      (sum_a),
    .carry    (carry_a)
  );

  gain_product #(
    .SUBTRACT(1'b1)
  ) u_product_b (
    .unwrapped(in_unwrapped),
    .theta    (in_theta),
    .gain     (gain_b),
    .sum      (sum_b),
    .carry    (carry_b)
  );

  clock_gate u_gate_p12 (
    .clk        (clk),
    .enable     (advance && in_valid),
    .test_enable(scan_mode),
    .gated_clk  (p12_clk)
  );

  // P12 registers
  always_ff @(posedge p12_clk) begin
    p12_sum_a <= sum_a;
    p12_carry_a <= carry_a[PRODUCT_BITS-1:ZERO_CARRY_BITS];
    p12_sum_b <= sum_b;
    p12_carry_b <= carry_b[PRODUCT_BITS-1:ZERO_CARRY_BITS];
  end

  assign code_a = dac_code(p12_sum_a, {p12_carry_a, ZERO_CARRY_BITS'(0)}, bias_a);
  assign code_b = dac_code(p12_sum_b, {p12_carry_b, ZERO_CARRY_BITS'(0)}, bias_b);

  // Output register, cleared at reset and loaded only with a beat
  clock_gate u_gate_p13 (
    .clk        (clk),
    .enable     (advance && (p12_valid || rst)),
    .test_enable(scan_mode),
    .gated_clk  (p13_clk)
  );

  always_ff @(posedge p13_clk) begin
    if (rst) begin
      out_codes <= '0;
    end else begin
      out_codes <= {code_b, code_a};
    end
  end

endmodule
