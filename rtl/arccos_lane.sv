// Arccos lane

module arccos_lane
  import field_mapper_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          advance,
  input  logic                          scan_mode,
  input  logic                          in_valid,
  input  logic [MAGNITUDE_BITS-1:0]     in_magnitude,
  output logic                          out_valid,
  output logic signed [THETA_BITS-1:0]  out_theta,
  input  logic                          memory_select,
  input  logic                          memory_write,
  input  logic [SEGMENT_BITS-1:0]       memory_address,
  input  logic [ARCCOS_WORD_BITS-1:0]   memory_write_data,
  output logic [ARCCOS_WORD_BITS-1:0]   memory_read_data,
  output logic                          busy
);

  localparam int FRACTION_BITS = 8;
  localparam int RATIO_BITS = SEGMENT_BITS + FRACTION_BITS;
  localparam int OFFSET_BITS = 14;
  localparam int SLOPE_BITS = ARCCOS_WORD_BITS - OFFSET_BITS;
  localparam int PRODUCT_BITS = RATIO_BITS + 12;
  localparam int ANGLE_BITS = THETA_BITS + FRACTION_BITS;

  // 4975 / 4096 is 2 / K, and 13490 is the smallest magnitude that reaches 16384.
  localparam int SATURATION_MAGNITUDE = 13490;

  logic                          p9_valid;
  logic                          p10_valid;
  logic [PRODUCT_BITS-1:0]       magnitude;
  logic [RATIO_BITS-1:0]         ratio;
  logic                          p9_clk;
  logic [FRACTION_BITS-1:0]      p9_fraction;
  logic [SEGMENT_BITS-1:0]       p9_segment;
  logic                          datapath_read;
  logic                          memory_enable;
  logic [SEGMENT_BITS-1:0]       memory_index;
  logic [ARCCOS_WORD_BITS-1:0]   read_data;
  logic                          p10_clk;
  logic [ARCCOS_WORD_BITS-1:0]   p10_word;
  logic [FRACTION_BITS-1:0]      p10_fraction;
  logic [OFFSET_BITS-1:0]        offset;
  logic signed [SLOPE_BITS-1:0]  slope;
  logic [FRACTION_BITS:0][ANGLE_BITS-1:0] angle_rows;
  logic [ANGLE_BITS-1:0]         angle;
  logic                          p11_clk;

  // Live bits of the interpolation rows; row 0 also has the fixed ones at 21 to 23
  function automatic logic [64*(FRACTION_BITS+1)-1:0] angle_live();
    logic [64*(FRACTION_BITS+1)-1:0] masks;
    masks[0 +: 64] = 64'((2 ** (SLOPE_BITS + 1)) - 1);
    for (int b = 1; b < FRACTION_BITS; b++) begin
      masks[64*b +: 64] = 64'((2 ** SLOPE_BITS) - 1) << b;
    end
    masks[64*FRACTION_BITS +: 64] = 64'((2 ** OFFSET_BITS) - 1) << FRACTION_BITS;
    return masks;
  endfunction

  localparam logic [64*(FRACTION_BITS+1)-1:0] ANGLE_FIXED = (64*(FRACTION_BITS+1))'(7 << 21);

  // Stage valid bits, P9 to P11
  always_ff @(posedge clk) begin
    if (rst) begin
      p9_valid <= 1'b0;
      p10_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      p9_valid <= in_valid;
      p10_valid <= p9_valid;
      out_valid <= p10_valid;
    end
  end

  assign busy = p9_valid || p10_valid || out_valid;

  // Correct the CORDIC gain, M x 4975 as 4096 + 1024 - 128 - 16 - 1
  // Below the saturation magnitude the product fits 26 bits, so the sum is exact modulo 2^26.
  assign magnitude = PRODUCT_BITS'(in_magnitude);
  assign ratio = (in_magnitude >= MAGNITUDE_BITS'(SATURATION_MAGNITUDE)) ? '1
               : RATIO_BITS'(((magnitude << 12) + (magnitude << 10) - (magnitude << 7) - (magnitude << 4) - magnitude) >> 12);

  clock_gate u_gate_p9 (
    .clk        (clk),
    .enable     (advance && in_valid),
    .test_enable(scan_mode),
    .gated_clk  (p9_clk)
  );

  // P9 registers, the segment kept for a repeated read
  always_ff @(posedge p9_clk) begin
    p9_fraction <= ratio[FRACTION_BITS-1:0];
    p9_segment <= ratio[RATIO_BITS-1:FRACTION_BITS];
  end

  // Read the held beat's word again at a stalled edge
  // The macro's output register can't hold, so the read enable follows the valid bit of the beat served. A ring
  // access is selected only with the pipeline empty, so the address takes the ring's whenever no beat reads, and the
  // late memory select drives the enables alone.
  assign datapath_read = advance ? in_valid : p9_valid;
  assign memory_enable = memory_select || datapath_read;
  assign memory_index = datapath_read ? (advance ? ratio[RATIO_BITS-1:FRACTION_BITS] : p9_segment) : memory_address;

  sram_64x28 u_sram (
    .clk       (clk),
    .ce        (memory_enable),
    .we        (memory_select && memory_write),
    .address   (memory_index),
    .write_data(memory_write_data),
    .read_data (read_data)
  );

  assign memory_read_data = read_data;

  clock_gate u_gate_p10 (
    .clk        (clk),
    .enable     (advance && p9_valid),
    .test_enable(scan_mode),
    .gated_clk  (p10_clk)
  );

  // P10 registers
  always_ff @(posedge p10_clk) begin
    p10_word <= read_data;
    p10_fraction <= p9_fraction;
  end

  // Interpolate, 256 theta = L f + 256 O
  // Each partial product has its sign bit flipped, and row 0 carries the offset that this needs.
  assign offset = p10_word[OFFSET_BITS-1:0];
  assign slope = p10_word[ARCCOS_WORD_BITS-1:OFFSET_BITS];

  for (genvar b = 0; b < FRACTION_BITS; b++) begin : g_product
    logic [SLOPE_BITS-1:0] partial;

    assign partial = p10_fraction[b] ? slope : '0;

    if (b == 0) begin : g_corrected
      assign angle_rows[b] = {3'b111, (ANGLE_BITS-SLOPE_BITS-4)'(0), !partial[SLOPE_BITS-1], partial};
    end else begin : g_plain
      assign angle_rows[b] = ANGLE_BITS'({!partial[SLOPE_BITS-1], partial[SLOPE_BITS-2:0]}) << b;
    end
  end

  assign angle_rows[FRACTION_BITS] = ANGLE_BITS'(offset) << FRACTION_BITS;

  carry_save_tree #(
    .ROWS (FRACTION_BITS + 1),
    .WIDTH  (ANGLE_BITS),
    .RESOLVE(1'b1),
    .LIVE   (angle_live()),
    .FIXED  (ANGLE_FIXED),
    .GATE_LEVELS(field_mapper_grade_pkg::ARCCOS_GATE_LEVELS),
    .SLVT_CELLS(field_mapper_grade_pkg::SLVT_ADDER_CELLS)
  ) u_tree (
    .rows (angle_rows),
    .bits ('0),
    .sum  (),
    .carry(),
    .total(angle)
  );

  clock_gate u_gate_p11 (
    .clk        (clk),
    .enable     (advance && p10_valid),
    .test_enable(scan_mode),
    .gated_clk  (p11_clk)
  );

  // P11 register
  always_ff @(posedge p11_clk) begin
    out_theta <= angle[ANGLE_BITS-1:FRACTION_BITS];
  end

endmodule
