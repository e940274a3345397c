// Gain product unit bench

module datapath_product_tb;
  import field_mapper_pkg::*;

  localparam int PRODUCT_BITS = UNWRAPPED_BITS + GAIN_BITS + 1;

  // SUBTRACT chooses arm B's product, Uk - theta
  parameter bit SUBTRACT = 1'b0;

  logic signed [UNWRAPPED_BITS-1:0] unwrapped;
  logic signed [THETA_BITS-1:0]     theta;
  logic [GAIN_BITS-1:0]             gain;
  logic [PRODUCT_BITS-1:0]          sum;
  logic [PRODUCT_BITS-1:0]          carry;

  gain_product #(
    .SUBTRACT(SUBTRACT)
  ) u_dut (
    .unwrapped(unwrapped),
    .theta    (theta),
    .gain     (gain),
    .sum      (sum),
    .carry    (carry)
  );

  int errors;
  int checked;
  int vectors;

  // Compare both rows' total with the exact product
  // The rows carry the product plus the rounding half code, 2^17, modulo 2^31.
  task automatic check();
    logic signed [UNWRAPPED_BITS-1:0] phase;
    logic [PRODUCT_BITS-1:0]          expected;
    logic [PRODUCT_BITS-1:0]          total;
    #1;
    phase = SUBTRACT ? unwrapped - UNWRAPPED_BITS'(theta) : unwrapped + UNWRAPPED_BITS'(theta);
    expected = PRODUCT_BITS'(64'(signed'(phase)) * 64'(gain) + 64'(2 ** 17));
    total = sum + carry;
    checked++;
    if (total !== expected) begin
      if (errors < 10) begin
        $display("FAIL product: unwrapped %0d theta %0d gain %0d gave %h expected %h", unwrapped, theta, gain,
          total, expected);
      end
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%d", vectors)) begin
      vectors = 200000;
    end
    $display("product: SUBTRACT %0d, %0d random vectors and the corners", SUBTRACT, vectors);

    // Walk one gain bit and the extreme phases
    for (int b = -1; b < GAIN_BITS; b++) begin
      foreach (unwrapped[bit_index]) begin
        unwrapped = UNWRAPPED_BITS'(1) << bit_index;
        theta = '0;
        gain = (b < 0) ? '1 : GAIN_BITS'(1) << b;
        check();
      end
      for (int corner = 0; corner < 4; corner++) begin
        unwrapped = corner[0] ? {1'b1, {(UNWRAPPED_BITS-1){1'b0}}} : {1'b0, {(UNWRAPPED_BITS-1){1'b1}}};
        theta = corner[1] ? {1'b1, {(THETA_BITS-1){1'b0}}} : {1'b0, {(THETA_BITS-1){1'b1}}};
        gain = (b < 0) ? '1 : GAIN_BITS'(1) << b;
        check();
      end
    end

    // Draw the rest
    for (int v = 0; v < vectors; v++) begin
      unwrapped = UNWRAPPED_BITS'($urandom);
      theta = THETA_BITS'($urandom);
      gain = GAIN_BITS'($urandom);
      check();
    end

    if (errors == 0) begin
      $display("PASS product: %0d vectors", checked);
    end else begin
      $display("FAIL product: %0d of %0d vectors wrong", errors, checked);
    end
    $finish;
  end

endmodule
