// History clear check

module history_clear
  import field_mapper_pkg::*;
#(
  parameter bit FAULT = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ring_rst,
  input  logic                              request,
  input  logic [7:0]                        command,
  input  logic [15:0]                       address,
  input  logic [31:0]                       data,
  input  logic                              load_done,
  input  logic [31:0]                       tap_memory_read_data,
  input  logic [LANES*ARCCOS_WORD_BITS-1:0] arccos_memory_read_data,
  input  logic                              downstream_empty,
  input  logic                              dac_stall,
  input  logic                              sym_valid,
  input  logic [7:0]                        sym_data,
  input  logic                              free_running
);

  logic                         rst;
  logic                         port_rst;
  logic                         advance;
  logic                         pipeline_empty;
  logic                         running;
  logic                         clear;
  logic                         sym_ready;
  logic                         history_valid;
  logic [2*HISTORY_SYMBOLS-1:0] history;
  logic                         input_busy;
  logic                         cleared = 1'b1;

  // Resets
  reset_sync u_clk_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (rst),
    .port_rst(port_rst)
  );

  // Move the pipeline unless stalled
  assign advance = !dac_stall || rst;

  // Count the units after the symbol input as one free input
  assign pipeline_empty = !input_busy && downstream_empty;

  config_regs u_config (
    .clk                    (clk),
    .rst                    (rst),
    .scan_mode              (1'b0),
    .request                (request),
    .command                (command),
    .address                (address),
    .data                   (data),
    .ring_rst               (ring_rst),
    .acknowledge            (),
    .reply_data             (),
    .reply_status           (),
    .pipeline_empty         (pipeline_empty),
    .sym_transfer           (sym_valid && sym_ready),
    .sym_ready              (sym_ready),
    .running                (running),
    .load_start             (),
    .load_done              (load_done),
    .clear                  (clear),
    .tap_set                (),
    .gain_a                 (),
    .gain_b                 (),
    .bias_a                 (),
    .bias_b                 (),
    .memory_write           (),
    .memory_write_data      (),
    .tap_memory_select      (),
    .tap_memory_address     (),
    .tap_memory_read_data   (tap_memory_read_data),
    .arccos_memory_select   (),
    .arccos_memory_address  (),
    .arccos_memory_read_data(arccos_memory_read_data)
  );

  // Open the link from a free input in the faulty build
  symbol_input u_input (
    .clk      (clk),
    .rst      (rst),
    .port_rst (port_rst),
    .advance  (advance),
    .scan_mode(1'b0),
    .clear    (clear),
    .running  (FAULT ? free_running : running),
    .sym_valid(sym_valid),
    .sym_data (sym_data),
    .sym_ready(sym_ready),
    .out_valid(history_valid),
    .history  (history),
    .busy     (input_busy)
  );

  // Note each history clear since the last reset
  // The register starts set, so the checks begin at the first reset. Before it every other register holds any value.
  always_ff @(posedge clk) begin
    if (rst) begin
      cleared <= 1'b0;
    end else if (clear) begin
      cleared <= 1'b1;
    end
  end

  // Check the input side until the history is cleared
  always_comb begin
    if (!cleared) begin
      assert (!u_input.enter);
      assert (!history_valid);

      // Check the link closed and the buffer empty too, so that the induction closes in one step
      assert (!running);
      assert (!sym_ready);
      assert (!input_busy);
    end
  end

endmodule
