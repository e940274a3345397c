// Configuration registers

module config_regs
  import field_mapper_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_mode,
  input  logic                                request,
  input  logic [7:0]                          command,
  input  logic [15:0]                         address,
  input  logic [31:0]                         data,
  input  logic                                ring_rst,
  output logic                                acknowledge,
  output logic [31:0]                         reply_data,
  output logic [2:0]                          reply_status,
  input  logic                                pipeline_empty,
  input  logic                                sym_transfer,
  input  logic                                sym_ready,
  output logic                                running,
  output logic                                load_start,
  input  logic                                load_done,
  output logic                                clear,
  output logic [TAP_SET_BITS-1:0]             tap_set,
  output logic [GAIN_BITS-1:0]                gain_a,
  output logic [GAIN_BITS-1:0]                gain_b,
  output logic [BIAS_BITS-1:0]                bias_a,
  output logic [BIAS_BITS-1:0]                bias_b,
  output logic                                memory_write,
  output logic [31:0]                         memory_write_data,
  output logic                                tap_memory_select,
  output logic [TAP_ADDRESS_BITS-1:0]         tap_memory_address,
  input  logic [31:0]                         tap_memory_read_data,
  output logic [LANES-1:0]                    arccos_memory_select,
  output logic [SEGMENT_BITS-1:0]             arccos_memory_address,
  input  logic [LANES*ARCCOS_WORD_BITS-1:0]   arccos_memory_read_data
);

  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;

  localparam logic [2:0] STATUS_OK = 3'd1;
  localparam logic [2:0] STATUS_REJECTED = 3'd2;
  localparam logic [2:0] STATUS_BUSY = 3'd3;

  localparam logic [2:0] REGISTER_ID = 3'd0;
  localparam logic [2:0] REGISTER_CONTROL = 3'd1;
  localparam logic [2:0] REGISTER_STATUS = 3'd2;
  localparam logic [2:0] REGISTER_TAP_SET = 3'd3;
  localparam logic [2:0] REGISTER_GAIN_A = 3'd4;
  localparam logic [2:0] REGISTER_GAIN_B = 3'd5;
  localparam logic [2:0] REGISTER_BIAS_A = 3'd6;
  localparam logic [2:0] REGISTER_BIAS_B = 3'd7;

  localparam logic [23:0] IDENTITY = 24'h464D01;
  localparam logic [GAIN_BITS-1:0] GAIN_RESET = GAIN_BITS'(12'h140);
  localparam logic [BIAS_BITS-1:0] BIAS_RESET = BIAS_BITS'(16'h2000);

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_ACCESS,
    SERVE_REPLY
  } serve_t;

  typedef enum logic [1:0] {
    STANDBY,
    LOAD,
    CLEAR,
    RUNNING
  } run_t;

  serve_t                      serve;
  run_t                        run_state;
  logic                        request_seen;
  logic                        ring_in_reset;
  logic                        armed;
  logic                        start;
  logic                        access_clk;
  logic [7:0]                  access_command;
  logic [15:0]                 access_address;
  logic [31:0]                 access_data;
  logic                        is_read;
  logic                        is_write;
  logic                        register_hit;
  logic                        tap_hit;
  logic                        arccos_hit;
  logic [2:0]                  register_index;
  logic [2:0]                  lane;
  logic                        read_only;
  logic                        tap_set_too_high;
  logic                        rejected;
  logic                        guarded;
  logic                        drained;
  logic                        quiet;
  logic [2:0]                  status;
  logic                        perform;
  logic                        register_write;
  logic                        run;
  logic                        gain_a_clk;
  logic                        gain_b_clk;
  logic                        bias_a_clk;
  logic                        bias_b_clk;
  logic                        reply_clk;
  logic [31:0]                 register_value;
  logic [ARCCOS_WORD_BITS-1:0] arccos_value;
  logic [31:0]                 read_value;

  // Synchronize the request and the ring reset
  bit_sync u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  bit_sync u_sync_reset (
    .clk(clk),
    .d  (ring_rst),
    .q  (ring_in_reset)
  );

  // Arm once the request is seen low after either reset
  always_ff @(posedge clk) begin
    if (rst || ring_in_reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign start = (serve == SERVE_IDLE) && armed && request_seen && !acknowledge && !ring_in_reset;

  // Capture the ring fields, which the ring side holds while it requests
  clock_gate u_gate_access (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_mode),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_command <= command;
    access_address <= address;
    access_data <= data;
  end

  // Step through capture, access and reply
  always_ff @(posedge clk) begin
    if (rst) begin
      serve <= SERVE_IDLE;
    end else begin
      case (serve)
        SERVE_IDLE: begin
          if (start) begin
            serve <= SERVE_ACCESS;
          end
        end
        SERVE_ACCESS: begin
          serve <= SERVE_REPLY;
        end
        default: begin
          serve <= SERVE_IDLE;
        end
      endcase
    end
  end

  // Acknowledge until the request falls, unless the ring side is in reset
  always_ff @(posedge clk) begin
    if (rst || ring_in_reset) begin
      acknowledge <= 1'b0;
    end else if (serve == SERVE_REPLY) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Decode the access
  assign is_read = access_command == COMMAND_READ;
  assign is_write = access_command == COMMAND_WRITE;
  assign register_hit = access_address[15:3] == 13'h0000;
  assign tap_hit = access_address[15:8] == 8'h10;
  assign arccos_hit = access_address[15:9] == 7'h10;
  assign register_index = access_address[2:0];
  assign lane = access_address[8:6];

  assign read_only = (register_index == REGISTER_ID) || (register_index == REGISTER_STATUS);
  assign tap_set_too_high = (register_index == REGISTER_TAP_SET) && (32'(access_data[TAP_SET_BITS-1:0]) >= TAP_SETS);

  assign rejected = !(is_read || is_write)
                 || !(register_hit || tap_hit || arccos_hit)
                 || (is_write && register_hit && (read_only || tap_set_too_high));

  // Allow memory access and set-up writes only in standby with the pipeline empty
  assign guarded = tap_hit || arccos_hit || (is_write && register_hit && (register_index != REGISTER_CONTROL));

  // Register the pipeline's emptiness for the standby checks
  // A beat that transfers in this cycle counts as present, so the register never reads empty while the block holds a
  // beat. The register keeps the emptiness gate of every lane off the memory select paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= pipeline_empty && !sym_transfer;
    end
  end

  assign quiet = (run_state == STANDBY) && !run && drained;

  always_comb begin
    if (rejected) begin
      status = STATUS_REJECTED;
    end else if (guarded && !quiet) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_OK;
    end
  end

  assign perform = (serve == SERVE_ACCESS) && (status == STATUS_OK);
  assign register_write = perform && is_write && register_hit;

  // Run control
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (register_write && (register_index == REGISTER_CONTROL)) begin
      run <= access_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_state <= STANDBY;
    end else begin
      case (run_state)
        STANDBY: begin
          if (load_start) begin
            run_state <= LOAD;
          end
        end
        LOAD: begin
          if (load_done) begin
            run_state <= CLEAR;
          end
        end
        CLEAR: begin
          if (run) begin
            run_state <= RUNNING;
          end else begin
            run_state <= STANDBY;
          end
        end
        default: begin
          if (!run) begin
            run_state <= STANDBY;
          end
        end
      endcase
    end
  end

  // Load only once the last beat has left and the link is closed
  assign load_start = (run_state == STANDBY) && run && drained && !sym_ready;
  assign clear = run_state == CLEAR;
  assign running = run_state == RUNNING;

  // Set-up registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_set <= '0;
    end else if (register_write && (register_index == REGISTER_TAP_SET)) begin
      tap_set <= access_data[TAP_SET_BITS-1:0];
    end
  end

  clock_gate u_gate_gain_a (
    .clk        (clk),
    .enable     (rst || (register_write && (register_index == REGISTER_GAIN_A))),
    .test_enable(scan_mode),
    .gated_clk  (gain_a_clk)
  );

  clock_gate u_gate_gain_b (
    .clk        (clk),
    .enable     (rst || (register_write && (register_index == REGISTER_GAIN_B))),
    .test_enable(scan_mode),
    .gated_clk  (gain_b_clk)
  );

  clock_gate u_gate_bias_a (
    .clk        (clk),
    .enable     (rst || (register_write && (register_index == REGISTER_BIAS_A))),
    .test_enable(scan_mode),
    .gated_clk  (bias_a_clk)
  );

  clock_gate u_gate_bias_b (
    .clk        (clk),
    .enable     (rst || (register_write && (register_index == REGISTER_BIAS_B))),
    .test_enable(scan_mode),
    .gated_clk  (bias_b_clk)
  );

  always_ff @(posedge gain_a_clk) begin
    if (rst) begin
      gain_a <= GAIN_RESET;
    end else begin
      gain_a <= access_data[GAIN_BITS-1:0];
    end
  end

  always_ff @(posedge gain_b_clk) begin
    if (rst) begin
      gain_b <= GAIN_RESET;
    end else begin
      gain_b <= access_data[GAIN_BITS-1:0];
    end
  end

  always_ff @(posedge bias_a_clk) begin
    if (rst) begin
      bias_a <= BIAS_RESET;
    end else begin
      bias_a <= access_data[BIAS_BITS-1:0];
    end
  end

  always_ff @(posedge bias_b_clk) begin
    if (rst) begin
      bias_b <= BIAS_RESET;
    end else begin
      bias_b <= access_data[BIAS_BITS-1:0];
    end
  end

  // Memory windows; an arccos write goes to every lane
  assign memory_write = perform && is_write;
  assign memory_write_data = access_data;
  assign tap_memory_select = perform && tap_hit;
  assign tap_memory_address = access_address[TAP_ADDRESS_BITS-1:0];
  assign arccos_memory_address = access_address[SEGMENT_BITS-1:0];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign arccos_memory_select[k] = perform && arccos_hit && (is_write || (lane == 3'(k)));
  end

  // Read the register or the word that the access edge fetched
  always_comb begin
    case (register_index)
      REGISTER_ID: register_value = {IDENTITY, 8'(TAPS)};
      REGISTER_CONTROL: register_value = {31'd0, run};
      REGISTER_STATUS: register_value = {29'd0, pipeline_empty, run_state == LOAD, running};
      REGISTER_TAP_SET: register_value = 32'(tap_set);
      REGISTER_GAIN_A: register_value = 32'(gain_a);
      REGISTER_GAIN_B: register_value = 32'(gain_b);
      REGISTER_BIAS_A: register_value = 32'(bias_a);
      default: register_value = 32'(bias_b);
    endcase
  end

  assign arccos_value = arccos_memory_read_data[lane*ARCCOS_WORD_BITS +: ARCCOS_WORD_BITS];

  always_comb begin
    if (register_hit) begin
      read_value = register_value;
    end else if (tap_hit) begin
      read_value = tap_memory_read_data;
    end else begin
      read_value = 32'(arccos_value);
    end
  end

  // Reply registers load only for the request being served
  always_ff @(posedge clk) begin
    if (serve == SERVE_ACCESS) begin
      reply_status <= status;
    end
  end

  // Return the received data unless the read succeeded, so that the ring side copies without looking at the status
  clock_gate u_gate_reply (
    .clk        (clk),
    .enable     ((serve == SERVE_REPLY) && is_read),
    .test_enable(scan_mode),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (reply_status == STATUS_OK) begin
      reply_data <= read_value;
    end else begin
      reply_data <= access_data;
    end
  end

endmodule
