// Tap store and loader

module tap_store
  import field_mapper_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_mode,
  input  logic                          load_start,
  input  logic [TAP_SET_BITS-1:0]       tap_set,
  output logic                          load_done,
  input  logic                          memory_select,
  input  logic                          memory_write,
  input  logic [TAP_ADDRESS_BITS-1:0]   memory_address,
  input  logic [31:0]                   memory_write_data,
  output logic [31:0]                   memory_read_data,
  output logic [TAPS*COEFF_BITS-1:0]    tap_i,
  output logic [TAPS*COEFF_BITS-1:0]    tap_q,
  output logic [TAPS*COEFF3_BITS-1:0]   tap3_i,
  output logic [TAPS*COEFF3_BITS-1:0]   tap3_q
);

  localparam int INDEX_BITS = $clog2(TAPS);

  logic                        reading;
  logic [INDEX_BITS-1:0]       read_index;
  logic [TAP_ADDRESS_BITS-1:0] read_address;
  logic                        fetched;
  logic                        word_valid;
  logic [INDEX_BITS-1:0]       write_index;
  logic                        sram_ce;
  logic                        sram_we;
  logic [TAP_ADDRESS_BITS-1:0] sram_address;
  logic [31:0]                 sram_read_data;
  logic                        word_clk;
  logic [COEFF_BITS-1:0]       word_i;
  logic [COEFF_BITS-1:0]       word_q;
  logic [COEFF3_BITS-1:0]      wide_i;
  logic [COEFF3_BITS-1:0]      wide_q;
  logic [COEFF3_BITS-1:0]      triple_i;
  logic [COEFF3_BITS-1:0]      triple_q;

  // Read one word of the set in each cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (load_start) begin
      reading <= 1'b1;
    end else if (read_index == INDEX_BITS'(TAPS - 1)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      read_index <= '0;
    end else if (reading) begin
      read_index <= read_index + 1'b1;
    end
  end

  assign read_address = TAP_ADDRESS_BITS'(tap_set * TAPS) + TAP_ADDRESS_BITS'(read_index);

  // Share the SRAM with the ring window
  // A ring access is selected only in standby, when the loader is idle, so the address follows the loader's read.
  assign sram_ce = reading || memory_select;
  assign sram_we = memory_select && memory_write;
  assign sram_address = reading ? read_address : memory_address;

  sram_256x32 u_sram (
    .clk       (clk),
    .ce        (sram_ce),
    .we        (sram_we),
    .address   (sram_address),
    .write_data(memory_write_data),
    .read_data (sram_read_data)
  );

  assign memory_read_data = sram_read_data;

  // Register the word read at the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetched <= reading;
      word_valid <= fetched;
    end
  end

  clock_gate u_gate_word (
    .clk        (clk),
    .enable     (fetched),
    .test_enable(scan_mode),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_i <= sram_read_data[COEFF_BITS-1:0];
    word_q <= sram_read_data[2*COEFF_BITS-1:COEFF_BITS];
  end

  // Form 3c as c + 2c
  assign wide_i = COEFF3_BITS'(signed'(word_i));
  assign wide_q = COEFF3_BITS'(signed'(word_q));
  assign triple_i = wide_i + (wide_i << 1);
  assign triple_q = wide_q + (wide_q << 1);

  // Count the tap registers written
  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      write_index <= '0;
    end else if (word_valid) begin
      write_index <= write_index + 1'b1;
    end
  end

  assign load_done = word_valid && (write_index == INDEX_BITS'(TAPS - 1));

  // Tap registers, one column a tap
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic                   tap_clk;
    logic [COEFF_BITS-1:0]  coeff_i;
    logic [COEFF_BITS-1:0]  coeff_q;
    logic [COEFF3_BITS-1:0] coeff3_i;
    logic [COEFF3_BITS-1:0] coeff3_q;

    clock_gate u_gate_tap (
      .clk        (clk),
      .enable     (word_valid && (write_index == INDEX_BITS'(j))),
      .test_enable(scan_mode),
      .gated_clk  (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      coeff_i <= word_i;
      coeff_q <= word_q;
      coeff3_i <= triple_i;
      coeff3_q <= triple_q;
    end

    assign tap_i[j*COEFF_BITS +: COEFF_BITS] = coeff_i;
    assign tap_q[j*COEFF_BITS +: COEFF_BITS] = coeff_q;
    assign tap3_i[j*COEFF3_BITS +: COEFF3_BITS] = coeff3_i;
    assign tap3_q[j*COEFF3_BITS +: COEFF3_BITS] = coeff3_q;
  end

endmodule
