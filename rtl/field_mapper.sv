// Field mapper

module field_mapper
  import field_mapper_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sym_valid,
  input  logic [7:0]   sym_data,
  output logic         sym_ready,
  output logic [127:0] dac_data,
  output logic         dac_valid,
  input  logic         dac_stall,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                                rst;
  logic                                port_rst;
  logic                                ring_rst;
  logic                                ring_port_rst;
  logic                                advance;
  logic                                pipeline_empty;

  logic                                request;
  logic [7:0]                          command;
  logic [15:0]                         address;
  logic [31:0]                         data;
  logic                                acknowledge;
  logic [31:0]                         reply_data;
  logic [2:0]                          reply_status;

  logic                                running;
  logic                                load_start;
  logic                                load_done;
  logic                                clear;
  logic [TAP_SET_BITS-1:0]             tap_set;
  logic [GAIN_BITS-1:0]                gain_a;
  logic [GAIN_BITS-1:0]                gain_b;
  logic [BIAS_BITS-1:0]                bias_a;
  logic [BIAS_BITS-1:0]                bias_b;
  logic                                memory_write;
  logic [31:0]                         memory_write_data;
  logic                                tap_memory_select;
  logic [TAP_ADDRESS_BITS-1:0]         tap_memory_address;
  logic [31:0]                         tap_memory_read_data;
  logic [LANES-1:0]                    arccos_memory_select;
  logic [SEGMENT_BITS-1:0]             arccos_memory_address;
  logic [LANES*ARCCOS_WORD_BITS-1:0]   arccos_memory_read_data;

  logic                                history_valid;
  logic [2*HISTORY_SYMBOLS-1:0]        history;
  logic [TAPS*COEFF_BITS-1:0]          tap_i;
  logic [TAPS*COEFF_BITS-1:0]          tap_q;
  logic [TAPS*COEFF3_BITS-1:0]         tap3_i;
  logic [TAPS*COEFF3_BITS-1:0]         tap3_q;
  logic                                sample_valid;
  logic [LANES*SAMPLE_BITS-1:0]        sample_i;
  logic [LANES*SAMPLE_BITS-1:0]        sample_q;
  logic [LANES-1:0]                    polar_valid;
  logic [LANES*PHASE_BITS-1:0]         phase;
  logic                                unwrapped_valid;
  logic [LANES*UNWRAPPED_BITS-1:0]     unwrapped;
  logic [LANES-1:0]                    drive_valid;

  logic                                input_busy;
  logic                                fir_busy;
  logic [LANES-1:0]                    cordic_busy;
  logic [LANES-1:0]                    arccos_busy;
  logic                                unwrap_busy;
  logic [LANES-1:0]                    drive_busy;

  // Resets
  reset_sync u_clk_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (rst),
    .port_rst(port_rst)
  );

  reset_sync u_ring_reset (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .rst     (ring_rst),
    .port_rst(ring_port_rst)
  );

  // Move the pipeline unless stalled; a reset always moves it
  assign advance = !dac_stall || rst;

  // Configuration ring
  ring_node u_ring_node (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .port_rst    (ring_port_rst),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .request     (request),
    .command     (command),
    .address     (address),
    .data        (data),
    .acknowledge (acknowledge),
    .reply_data  (reply_data),
    .reply_status(reply_status),
    .compute_rst (rst)
  );

  config_regs u_config (
    .clk                    (clk),
    .rst                    (rst),
    .scan_mode              (scan_mode),
    .request                (request),
    .command                (command),
    .address                (address),
    .data                   (data),
    .ring_rst               (ring_rst),
    .acknowledge            (acknowledge),
    .reply_data             (reply_data),
    .reply_status           (reply_status),
    .pipeline_empty         (pipeline_empty),
    .sym_transfer           (sym_valid && sym_ready),
    .sym_ready              (sym_ready),
    .running                (running),
    .load_start             (load_start),
    .load_done              (load_done),
    .clear                  (clear),
    .tap_set                (tap_set),
    .gain_a                 (gain_a),
    .gain_b                 (gain_b),
    .bias_a                 (bias_a),
    .bias_b                 (bias_b),
    .memory_write           (memory_write),
    .memory_write_data      (memory_write_data),
    .tap_memory_select      (tap_memory_select),
    .tap_memory_address     (tap_memory_address),
    .tap_memory_read_data   (tap_memory_read_data),
    .arccos_memory_select   (arccos_memory_select),
    .arccos_memory_address  (arccos_memory_address),
    .arccos_memory_read_data(arccos_memory_read_data)
  );

  // Symbol input (P0)
  symbol_input u_input (
    .clk      (clk),
    .rst      (rst),
    .port_rst (port_rst),
    .advance  (advance),
    .scan_mode(scan_mode),
    .clear    (clear),
    .running  (running),
    .sym_valid(sym_valid),
    .sym_data (sym_data),
    .sym_ready(sym_ready),
    .out_valid(history_valid),
    .history  (history),
    .busy     (input_busy)
  );

  // Taps
  tap_store u_taps (
    .clk              (clk),
    .rst              (rst),
    .scan_mode        (scan_mode),
    .load_start       (load_start),
    .tap_set          (tap_set),
    .load_done        (load_done),
    .memory_select    (tap_memory_select),
    .memory_write     (memory_write),
    .memory_address   (tap_memory_address),
    .memory_write_data(memory_write_data),
    .memory_read_data (tap_memory_read_data),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .tap3_i           (tap3_i),
    .tap3_q           (tap3_q)
  );

  // Predistortion FIR (P1, P2)
  fir u_fir (
    .clk      (clk),
    .rst      (rst),
    .advance  (advance),
    .scan_mode(scan_mode),
    .in_valid (history_valid),
    .history  (history),
    .tap_i    (tap_i),
    .tap_q    (tap_q),
    .tap3_i   (tap3_i),
    .tap3_q   (tap3_q),
    .out_valid(sample_valid),
    .out_i    (sample_i),
    .out_q    (sample_q),
    .busy     (fir_busy)
  );

  // Lane columns (P3 to P13)
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [MAGNITUDE_BITS-1:0] magnitude;
    logic                      theta_valid;
    logic [THETA_BITS-1:0]     theta;

    cordic u_cordic (
      .clk          (clk),
      .rst          (rst),
      .advance      (advance),
      .scan_mode    (scan_mode),
      .in_valid     (sample_valid),
      .in_i         (sample_i[k*SAMPLE_BITS +: SAMPLE_BITS]),
      .in_q         (sample_q[k*SAMPLE_BITS +: SAMPLE_BITS]),
      .out_valid    (polar_valid[k]),
      .out_magnitude(magnitude),
      .out_phase    (phase[k*PHASE_BITS +: PHASE_BITS]),
      .busy         (cordic_busy[k])
    );

    arccos_lane u_arccos (
      .clk              (clk),
      .rst              (rst),
      .advance          (advance),
      .scan_mode        (scan_mode),
      .in_valid         (polar_valid[k]),
      .in_magnitude     (magnitude),
      .out_valid        (theta_valid),
      .out_theta        (theta),
      .memory_select    (arccos_memory_select[k]),
      .memory_write     (memory_write),
      .memory_address   (arccos_memory_address),
      .memory_write_data(memory_write_data[ARCCOS_WORD_BITS-1:0]),
      .memory_read_data (arccos_memory_read_data[k*ARCCOS_WORD_BITS +: ARCCOS_WORD_BITS]),
      .busy             (arccos_busy[k])
    );

    arm_drive u_drive (
      .clk         (clk),
      .rst         (rst),
      .port_rst    (port_rst),
      .advance     (advance),
      .scan_mode   (scan_mode),
      .in_valid    (theta_valid),
      .in_unwrapped(unwrapped[k*UNWRAPPED_BITS +: UNWRAPPED_BITS]),
      .in_theta    (theta),
      .gain_a      (gain_a),
      .gain_b      (gain_b),
      .bias_a      (bias_a),
      .bias_b      (bias_b),
      .out_valid   (drive_valid[k]),
      .out_codes   (dac_data[k*2*CODE_BITS +: 2*CODE_BITS]),
      .busy        (drive_busy[k])
    );
  end

  // Phase unwrap and turn count (P9 to P11)
  unwrap u_unwrap (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .scan_mode    (scan_mode),
    .clear        (clear),
    .in_valid     (polar_valid[0]),
    .in_phase     (phase),
    .out_valid    (unwrapped_valid),
    .out_unwrapped(unwrapped),
    .busy         (unwrap_busy)
  );

  assign dac_valid = drive_valid[0];

  // Empty when no unit holds a beat
  assign pipeline_empty = !(input_busy
                         || fir_busy
                         || (|cordic_busy)
                         || (|arccos_busy)
                         || unwrap_busy
                         || (|drive_busy));

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
