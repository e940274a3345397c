// Configuration register unit test

`timescale 1ps/1ps

module control_config_tb;

  import field_mapper_pkg::*;

  localparam logic [7:0] READ = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;

  localparam logic [2:0] OK = 3'd1;
  localparam logic [2:0] REJECTED = 3'd2;
  localparam logic [2:0] BUSY = 3'd3;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] TAP_SET = 16'h0003;
  localparam logic [15:0] GAIN_A = 16'h0004;
  localparam logic [15:0] GAIN_B = 16'h0005;
  localparam logic [15:0] BIAS_A = 16'h0006;
  localparam logic [15:0] BIAS_B = 16'h0007;
  localparam logic [15:0] TAP_MEMORY = 16'h1000;
  localparam logic [15:0] ARCCOS_MEMORY = 16'h2000;

  localparam int SEGMENTS = 2 ** SEGMENT_BITS;
  localparam int SETUP_BITS = TAP_SET_BITS + 2 * GAIN_BITS + 2 * BIAS_BITS;

  // Request timing, counted from the cycle in which request rises
  // The request crosses a two-flop synchronizer and its fields are captured at the edge after that, so the status
  // is decided in the third cycle and a write lands at the edge ending it. A read takes its value in the fourth
  // cycle, at whose end acknowledge rises.
  localparam int EVALUATE_DELAY = 3;
  localparam int SAMPLE_DELAY = 4;
  localparam int ACKNOWLEDGE_DELAY = 5;

  // Loader model timing, counted from the cycle in which load_start is high
  // The loader pulses load_done T + 2 cycles after load_start, so the history is cleared in the cycle after that
  // and sym_ready rises T + 4 edges after the edge that starts the load.
  localparam int LOAD_DONE_DELAY = TAPS + 2;
  localparam int CLEAR_DELAY = TAPS + 3;
  localparam int READY_DELAY = TAPS + 5;

  logic                              clk = 1'b0;
  logic                              rst = 1'b1;
  logic                              request = 1'b0;
  logic [7:0]                        command = 8'd0;
  logic [15:0]                       address = 16'd0;
  logic [31:0]                       data = 32'd0;
  logic                              acknowledge;
  logic [31:0]                       reply_data;
  logic [2:0]                        reply_status;
  logic                              pipeline_empty = 1'b1;
  logic                              sym_transfer = 1'b0;
  logic                              sym_ready;
  logic                              ready_register = 1'b0;
  logic                              ready_force = 1'b0;
  logic                              running;
  logic                              load_start;
  logic                              load_done;
  logic                              clear;
  logic [TAP_SET_BITS-1:0]           tap_set;
  logic [GAIN_BITS-1:0]              gain_a;
  logic [GAIN_BITS-1:0]              gain_b;
  logic [BIAS_BITS-1:0]              bias_a;
  logic [BIAS_BITS-1:0]              bias_b;
  logic                              memory_write;
  logic [31:0]                       memory_write_data;
  logic                              tap_memory_select;
  logic [TAP_ADDRESS_BITS-1:0]       tap_memory_address;
  logic [31:0]                       tap_memory_read_data = 32'd0;
  logic [LANES-1:0]                  arccos_memory_select;
  logic [SEGMENT_BITS-1:0]           arccos_memory_address;
  logic [LANES*ARCCOS_WORD_BITS-1:0] arccos_memory_read_data = '0;

  logic [31:0]                       tap_memory [TAP_WORDS];
  logic [ARCCOS_WORD_BITS-1:0]       arccos_memory [LANES][SEGMENTS];

  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int load_cycle = -1;

  int memory_events = 0;
  int event_cycle = -1;
  logic event_write;
  logic event_tap;
  logic [LANES-1:0] event_lanes;
  logic [7:0] event_address;
  logic [31:0] event_data;
  int setup_changes = 0;
  int setup_change_cycle = -1;
  logic [SETUP_BITS-1:0] setup_last;
  int load_starts = 0;
  int load_start_cycle = -1;
  int clears = 0;
  int clear_cycle = -1;
  int running_rise_cycle = -1;
  int ready_rise_cycle = -1;
  logic load_done_last = 1'b0;
  logic clear_last = 1'b0;
  logic running_last = 1'b0;
  logic ready_last = 1'b0;
  logic empty_plan [int];
  logic transfer_plan [int];

  config_regs dut (
    .clk                    (clk),
    .rst                    (rst),
    .scan_mode              (1'b0),
    .request                (request),
    .command                (command),
    .address                (address),
    .data                   (data),
    .ring_rst               (1'b0),
    .acknowledge            (acknowledge),
    .reply_data             (reply_data),
    .reply_status           (reply_status),
    .pipeline_empty         (pipeline_empty),
    .sym_transfer           (sym_transfer),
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

  always #444 clk = !clk;

  // Count cycles from edge to edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model the symbol input's ready register
  always @(posedge clk) begin
    ready_register <= !rst && running;
  end

  assign sym_ready = ready_register || ready_force;

  // Model the loader
  always @(posedge clk) begin
    if (rst || load_done) begin
      load_cycle <= -1;
    end else if (load_start) begin
      load_cycle <= 0;
    end else if (load_cycle >= 0) begin
      load_cycle <= load_cycle + 1;
    end
  end

  assign load_done = load_cycle == LOAD_DONE_DELAY - 1;

  // Model the memories, with a registered read
  always @(posedge clk) begin
    if (tap_memory_select) begin
      tap_memory_read_data <= tap_memory[tap_memory_address];
      if (memory_write) begin
        tap_memory[tap_memory_address] <= memory_write_data;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (arccos_memory_select[lane]) begin
        arccos_memory_read_data[lane*ARCCOS_WORD_BITS +: ARCCOS_WORD_BITS] <= arccos_memory[lane][arccos_memory_address];
        if (memory_write) begin
          arccos_memory[lane][arccos_memory_address] <= memory_write_data[ARCCOS_WORD_BITS-1:0];
        end
      end
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  task automatic check(input bit pass, input string what);
    checks++;
    if (!pass) begin
      fail(what);
    end
  endtask

  function automatic logic [SETUP_BITS-1:0] setup_now();
    return {tap_set, gain_a, gain_b, bias_a, bias_b};
  endfunction

  // Record memory selects, set-up changes and run control, sampled in mid-cycle
  always @(negedge clk) begin
    if (!rst) begin
      if (tap_memory_select || (arccos_memory_select != '0)) begin
        memory_events++;
        event_cycle = cycle;
        event_write = memory_write;
        event_tap = tap_memory_select;
        event_lanes = arccos_memory_select;
        event_address = tap_memory_select ? tap_memory_address : 8'(arccos_memory_address);
        event_data = memory_write_data;
      end
      if (setup_now() != setup_last) begin
        setup_changes++;
        setup_change_cycle = cycle;
      end
      if (load_start) begin
        load_starts++;
        load_start_cycle = cycle;
      end
      if (clear) begin
        clears++;
        clear_cycle = cycle;
      end
      if (running && !running_last) begin
        running_rise_cycle = cycle;
      end
      if (sym_ready && !ready_last) begin
        ready_rise_cycle = cycle;
      end

      // Clear exactly in the cycle after load_done, and run right after it
      if (clear != load_done_last) begin
        fail($sformatf("clear is %b in the cycle after load_done %b", clear, load_done_last));
      end
      if (running && !running_last && !clear_last) begin
        fail("running rose without a clear cycle before it");
      end
    end
    setup_last = setup_now();
    load_done_last = load_done;
    clear_last = clear;
    running_last = running;
    ready_last = sym_ready;
  end

  // Apply planned changes of the datapath inputs at the start of their cycle
  always @(posedge clk) begin
    #1;
    if (empty_plan.exists(cycle)) begin
      pipeline_empty = empty_plan[cycle];
      empty_plan.delete(cycle);
    end
    if (transfer_plan.exists(cycle)) begin
      sym_transfer = transfer_plan[cycle];
      ready_force = transfer_plan[cycle];
      transfer_plan.delete(cycle);
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic at_cycle(input int target);
    if (cycle > target) begin
      fail($sformatf("cycle %0d had passed when it was needed", target));
    end
    while (cycle < target) begin
      step();
    end
  endtask

  // Serve one request as the ring node does, holding the fields until acknowledge rises
  task automatic access(input int raise, input logic [7:0] kind, input logic [15:0] where, input logic [31:0] value,
                        output logic [2:0] status, output logic [31:0] word);
    int waited;

    // Raise the request
    at_cycle(raise);
    request = 1'b1;
    command = kind;
    address = where;
    data = value;

    // Wait for acknowledge
    waited = 0;
    while (!acknowledge && (waited < 40)) begin
      step();
      waited++;
    end
    check(acknowledge && (cycle == raise + ACKNOWLEDGE_DELAY),
          $sformatf("acknowledge %b in cycle %0d for a request raised in cycle %0d", acknowledge, cycle, raise));
    status = reply_status;
    word = reply_data;

    // Drop the request and scramble the fields, which the node no longer holds
    request = 1'b0;
    command = 8'($urandom);
    address = 16'($urandom);
    data = $urandom;
    waited = 0;
    while (acknowledge && (waited < 40)) begin
      step();
      waited++;
    end
    check(!acknowledge, "acknowledge stayed high after the request fell");
  endtask

  task automatic expect_access(input string name, input logic [7:0] kind, input logic [15:0] where,
                               input logic [31:0] value, input logic [2:0] want_status, input logic [31:0] want_word);
    logic [2:0] status;
    logic [31:0] word;
    access(cycle + 1, kind, where, value, status, word);
    if (kind == READ) begin
      check((status == want_status) && (word == want_word),
            $sformatf("%s: read %h with status %0d, expected %h with status %0d", name, word, status, want_word,
                      want_status));
    end else begin
      check(status == want_status, $sformatf("%s: write status %0d, expected %0d", name, status, want_status));
    end
  endtask

  function automatic logic [31:0] register_port(input logic [15:0] where);
    case (where)
      TAP_SET: return 32'(tap_set);
      GAIN_A: return 32'(gain_a);
      GAIN_B: return 32'(gain_b);
      BIAS_A: return 32'(bias_a);
      default: return 32'(bias_b);
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [15:0] where);
    case (where)
      TAP_SET: return 32'h0000_000F;
      GAIN_A, GAIN_B: return 32'h0000_0FFF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  // Wait for the run to reach running and check the load's cycles against its start
  task automatic expect_run(input string name, input int clears_before);
    int waited = 0;
    while (!running && (waited < 4 * TAPS)) begin
      step();
      waited++;
    end
    while (cycle <= load_start_cycle + READY_DELAY) begin
      step();
    end
    check(running, $sformatf("%s: the run never reached running", name));
    check((clears == clears_before + 1) && (clear_cycle == load_start_cycle + CLEAR_DELAY),
          $sformatf("%s: %0d clear cycles, the last in cycle %0d, expected one in cycle %0d", name,
                    clears - clears_before, clear_cycle, load_start_cycle + CLEAR_DELAY));
    check(running_rise_cycle == clear_cycle + 1,
          $sformatf("%s: running rose in cycle %0d, clear was in cycle %0d", name, running_rise_cycle, clear_cycle));
    check(ready_rise_cycle == load_start_cycle + READY_DELAY,
          $sformatf("%s: sym_ready rose in cycle %0d, expected T + 4 edges after the load start edge, cycle %0d", name,
                    ready_rise_cycle, load_start_cycle + READY_DELAY));
  endtask

  // Return to standby and see STATUS settle
  task automatic stop_run(input string name);
    int waited = 0;
    expect_access({name, ", run = 0"}, WRITE, CONTROL, 32'd0, OK, 32'd0);
    while ((running || sym_ready) && (waited < 20)) begin
      step();
      waited++;
    end
    step();
    expect_access({name, ", STATUS in standby"}, READ, STATUS, 32'h0BAD_0BAD, OK, 32'h4);
  endtask

  // Start a run from drained standby and read STATUS at an offset from the clear cycle
  task automatic read_around_clear(input int offset, input logic [31:0] want);
    string name;
    int starts;
    int clears_before;
    int clear_at;
    int waited;
    logic [2:0] status;
    logic [31:0] word;

    name = $sformatf("clear cycle offset %0d", offset);
    starts = load_starts;
    clears_before = clears;

    // Start the run
    expect_access({name, ", run = 1"}, WRITE, CONTROL, 32'd1, OK, 32'd0);
    waited = 0;
    while ((load_starts == starts) && (waited < 20)) begin
      step();
      waited++;
    end
    check(load_starts == starts + 1, $sformatf("%s: %0d load starts after run = 1 with the pipeline drained", name,
                                               load_starts - starts));

    // Time the read so that STATUS is sampled at the offset
    clear_at = load_start_cycle + CLEAR_DELAY;
    access(clear_at + offset - SAMPLE_DELAY, READ, STATUS, 32'hC1EA_C1EA, status, word);
    check((status == OK) && (word == want),
          $sformatf("%s: STATUS read %h with status %0d, expected %h", name, word, status, want));
    $display("  %s: STATUS %h", name, word);

    expect_run(name, clears_before);
    stop_run(name);
  endtask

  // Start a run with beats in the pipeline and read STATUS at an offset from the cycle in which it empties
  task automatic read_while_draining(input int offset, input logic [31:0] want);
    string name;
    int starts;
    int clears_before;
    int raise;
    int rise;
    logic [2:0] status;
    logic [31:0] word;

    name = $sformatf("drain cycle offset %0d", offset);
    starts = load_starts;
    clears_before = clears;

    // Start the run with beats still in flight
    pipeline_empty = 1'b0;
    step();
    expect_access({name, ", run = 1"}, WRITE, CONTROL, 32'd1, OK, 32'd0);
    check(load_starts == starts, $sformatf("%s: the load started with beats in the pipeline", name));

    // Plan the emptying so that STATUS is sampled at the offset
    raise = cycle + 1;
    rise = raise + SAMPLE_DELAY - offset;
    empty_plan[rise] = 1'b1;
    access(raise, READ, STATUS, 32'hD4A1_D4A1, status, word);
    check((status == OK) && (word == want),
          $sformatf("%s: STATUS read %h with status %0d, expected %h", name, word, status, want));
    $display("  %s: STATUS %h", name, word);

    // Load one cycle after STATUS bit 2 rises
    check((load_starts == starts + 1) && (load_start_cycle == rise + 1),
          $sformatf("%s: load started in cycle %0d, pipeline_empty rose in cycle %0d", name, load_start_cycle, rise));

    expect_run(name, clears_before);
    stop_run(name);
  endtask

  // Check that an accepted write landed at the edge ending its evaluation cycle
  task automatic expect_write_effect(input string name, input logic [15:0] where, input logic [31:0] value,
                                     input int evaluate, input int setup_before, input int events_before);
    logic [31:0] want;
    if (where < 16'h0008) begin
      want = value & register_mask(where);
      check((register_port(where) == want) && (setup_changes == setup_before + 1) &&
            (setup_change_cycle == evaluate + 1),
            $sformatf("%s: port %h after %0d changes, the last in cycle %0d, expected %h in cycle %0d", name,
                      register_port(where), setup_changes - setup_before, setup_change_cycle, want, evaluate + 1));
      expect_access({name, ", read back"}, READ, where, 32'h7777_7777, OK, want);
    end else if (where[15:8] == TAP_MEMORY[15:8]) begin
      check((memory_events == events_before + 1) && (event_cycle == evaluate) && event_tap && (event_lanes == '0) &&
            event_write && (event_address == where[7:0]) && (event_data == value),
            $sformatf("%s: %0d memory selects, the last in cycle %0d, expected one tap write in cycle %0d", name,
                      memory_events - events_before, event_cycle, evaluate));
      check(tap_memory[where[7:0]] == value, $sformatf("%s: tap word %h", name, tap_memory[where[7:0]]));
      expect_access({name, ", read back"}, READ, where, 32'h7777_7777, OK, value);
    end else begin
      want = 32'(value[ARCCOS_WORD_BITS-1:0]);
      check((memory_events == events_before + 1) && (event_cycle == evaluate) && !event_tap && (event_lanes == '1) &&
            event_write && (event_address == 8'(where[SEGMENT_BITS-1:0])) && (event_data == value),
            $sformatf("%s: %0d memory selects, the last in cycle %0d, expected one write to every lane in cycle %0d",
                      name, memory_events - events_before, event_cycle, evaluate));
      for (int lane = 0; lane < LANES; lane++) begin
        check(32'(arccos_memory[lane][where[SEGMENT_BITS-1:0]]) == want,
              $sformatf("%s: lane %0d holds %h", name, lane, arccos_memory[lane][where[SEGMENT_BITS-1:0]]));
      end
      expect_access({name, ", read back"}, READ, where, 32'h7777_7777, OK, want);
    end
  endtask

  // Place one access so that it is evaluated a given number of cycles after pipeline_empty rises
  // With transfer set, a beat transfers in the cycle in which pipeline_empty rises, and the pipeline holds it for a
  // few cycles after.
  task automatic drained_access(input string name, input logic [7:0] kind, input logic [15:0] where,
                                input logic [31:0] value, input int after_rise, input bit transfer,
                                input logic [2:0] want_status, input logic [31:0] want_word);
    int raise;
    int rise;
    int setup_before;
    int events_before;
    int starts;
    logic [SETUP_BITS-1:0] setup_saved;
    logic [2:0] status;
    logic [31:0] word;

    // Fill the pipeline for a few cycles
    step();
    pipeline_empty = 1'b0;
    repeat (4) step();

    // Plan the emptying while the request crosses
    raise = cycle + 1;
    rise = raise + EVALUATE_DELAY - after_rise;
    setup_before = setup_changes;
    events_before = memory_events;
    starts = load_starts;
    setup_saved = setup_now();
    empty_plan[rise] = 1'b1;
    if (transfer) begin
      transfer_plan[rise] = 1'b1;
      transfer_plan[rise + 1] = 1'b0;
      empty_plan[rise + 1] = 1'b0;
      empty_plan[rise + 4] = 1'b1;
    end
    access(raise, kind, where, value, status, word);

    // Check the status and the read data
    check(status == want_status, $sformatf("%s: status %0d, expected %0d", name, status, want_status));
    if (kind == READ) begin
      check(word == want_word, $sformatf("%s: read %h, expected %h", name, word, want_word));
    end
    check(load_starts == starts, $sformatf("%s: a load started", name));

    // Check the effect
    if ((kind == WRITE) && (want_status == OK) && (where != CONTROL)) begin
      expect_write_effect(name, where, value, raise + EVALUATE_DELAY, setup_before, events_before);
    end else if (want_status != OK) begin
      check((setup_now() == setup_saved) && (setup_changes == setup_before) && (memory_events == events_before),
            $sformatf("%s: %0d set-up changes and %0d memory selects", name, setup_changes - setup_before,
                      memory_events - events_before));
    end
  endtask

  // Check that a guarded request returns busy and changes nothing
  task automatic refused_access(input string name, input int raise, input logic [7:0] kind, input logic [15:0] where,
                                input logic [31:0] value);
    int setup_before;
    int events_before;
    logic [SETUP_BITS-1:0] setup_saved;
    logic [2:0] status;
    logic [31:0] word;

    // Serve the request
    setup_before = setup_changes;
    events_before = memory_events;
    setup_saved = setup_now();
    access(raise, kind, where, value, status, word);
    $display("  %s: status %0d", name, status);

    // Check the status and that nothing moved
    check(status == BUSY, $sformatf("%s: status %0d, expected busy", name, status));
    if (kind == READ) begin
      check(word == value, $sformatf("%s: read %h, expected the data as sent, %h", name, word, value));
    end
    check((setup_now() == setup_saved) && (setup_changes == setup_before) && (memory_events == events_before),
          $sformatf("%s: %0d set-up changes and %0d memory selects", name, setup_changes - setup_before,
                    memory_events - events_before));
  endtask

  // Start a run with beats in the pipeline and place requests while the load waits
  task automatic requests_while_waiting();
    string name;
    int starts;
    int clears_before;
    int rise;
    int waited;

    name = "waiting load";
    starts = load_starts;
    clears_before = clears;

    // Start the run with beats still in flight
    pipeline_empty = 1'b0;
    step();
    expect_access({name, ", run = 1"}, WRITE, CONTROL, 32'd1, OK, 32'd0);

    // Expect busy on set-up writes
    refused_access("TAP_SET write while the load waits", cycle + 1, WRITE, TAP_SET, 32'h0000_0003);
    refused_access("GAIN_A write while the load waits", cycle + 1, WRITE, GAIN_A, 32'h0000_0456);
    refused_access("BIAS_B write while the load waits", cycle + 1, WRITE, BIAS_B, 32'h0000_1357);

    // Expect busy on memory accesses
    refused_access("tap write while the load waits", cycle + 1, WRITE, TAP_MEMORY + 16'h5A, 32'h1234_5678);
    refused_access("arccos write while the load waits", cycle + 1, WRITE, ARCCOS_MEMORY + 16'd64 * 6 + 16'd40,
                   32'h0765_4321);
    refused_access("tap read while the load waits", cycle + 1, READ, TAP_MEMORY + 16'h5A, 32'h6666_6666);
    refused_access("arccos read while the load waits", cycle + 1, READ, ARCCOS_MEMORY + 16'd64 * 6 + 16'd40,
                   32'h7777_7777);

    // Expect register reads served
    expect_access({name, ", STATUS"}, READ, STATUS, 32'h8888_8888, OK, 32'h0);
    expect_access({name, ", CONTROL"}, READ, CONTROL, 32'h8888_8888, OK, 32'h1);
    check(load_starts == starts, $sformatf("%s: the load started with beats in the pipeline", name));

    // Let the pipeline drain
    rise = cycle + 2;
    empty_plan[rise] = 1'b1;
    waited = 0;
    while ((load_starts == starts) && (waited < 20)) begin
      step();
      waited++;
    end
    check((load_starts == starts + 1) && (load_start_cycle == rise + 1),
          $sformatf("%s: load started in cycle %0d, pipeline_empty rose in cycle %0d", name, load_start_cycle, rise));

    expect_run(name, clears_before);
    stop_run(name);
  endtask

  // Start a run with beats in the pipeline and evaluate one guarded request in the cycle in which the load starts
  task automatic request_at_load_start(input string name, input logic [7:0] kind, input logic [15:0] where,
                                       input logic [31:0] value);
    int starts;
    int clears_before;
    int raise;

    starts = load_starts;
    clears_before = clears;

    // Start the run with beats still in flight
    pipeline_empty = 1'b0;
    step();
    expect_access({name, ", run = 1"}, WRITE, CONTROL, 32'd1, OK, 32'd0);

    // Drain the pipeline so that the load starts as the request is evaluated
    raise = cycle + 1;
    empty_plan[raise + EVALUATE_DELAY - 1] = 1'b1;
    refused_access(name, raise, kind, where, value);
    check((load_starts == starts + 1) && (load_start_cycle == raise + EVALUATE_DELAY),
          $sformatf("%s: load started in cycle %0d, the request was evaluated in cycle %0d", name, load_start_cycle,
                    raise + EVALUATE_DELAY));

    expect_run(name, clears_before);
    stop_run(name);
  endtask

  initial begin
    int raise;
    logic [2:0] status;
    logic [31:0] word;

    // Fill the memories, each lane's arccos copy with its own words
    for (int word_index = 0; word_index < TAP_WORDS; word_index++) begin
      tap_memory[word_index] = 32'h7E00_0000 + 32'(word_index) * 32'h0001_0101;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        arccos_memory[lane][segment] = 28'h0A0_0000 + 28'(lane) * 28'h010_0000 + 28'(segment) * 28'h000_0101;
      end
    end

    // Release reset
    repeat (5) step();
    rst = 1'b0;
    repeat (3) step();

    $display("reset values");
    expect_access("ID", READ, ID, 32'h1111_1111, OK, {24'h464D01, 8'(TAPS)});
    expect_access("CONTROL", READ, CONTROL, 32'h1111_1111, OK, 32'h0);
    expect_access("STATUS", READ, STATUS, 32'h1111_1111, OK, 32'h4);
    expect_access("TAP_SET", READ, TAP_SET, 32'h1111_1111, OK, 32'h0);
    expect_access("GAIN_A", READ, GAIN_A, 32'h1111_1111, OK, 32'h140);
    expect_access("GAIN_B", READ, GAIN_B, 32'h1111_1111, OK, 32'h140);
    expect_access("BIAS_A", READ, BIAS_A, 32'h1111_1111, OK, 32'h2000);
    expect_access("BIAS_B", READ, BIAS_B, 32'h1111_1111, OK, 32'h2000);

    // Find the STATUS sample cycle from bit 2, which follows pipeline_empty
    $display("read sample cycle, pipeline_empty changed in that cycle alone");
    for (int level = 0; level < 2; level++) begin
      pipeline_empty = !level;
      step();
      raise = cycle + 1;
      empty_plan[raise + SAMPLE_DELAY] = level;
      empty_plan[raise + SAMPLE_DELAY + 1] = !level;
      access(raise, READ, STATUS, 32'h2222_2222, status, word);
      check((status == OK) && (word == (level ? 32'h4 : 32'h0)),
            $sformatf("STATUS with pipeline_empty %0d in cycle %0d alone read %h", level, raise + SAMPLE_DELAY, word));
    end
    pipeline_empty = 1'b1;
    repeat (2) step();

    $display("STATUS around the clear cycle, run started with the pipeline drained");
    read_around_clear(-19, 32'h6);
    read_around_clear(-2, 32'h6);
    read_around_clear(-1, 32'h6);
    read_around_clear(0, 32'h4);
    read_around_clear(1, 32'h5);
    read_around_clear(2, 32'h5);

    $display("STATUS while the load waits for the pipeline to drain");
    read_while_draining(-1, 32'h0);
    read_while_draining(0, 32'h4);
    read_while_draining(1, 32'h4);
    read_while_draining(2, 32'h6);

    $display("guarded writes evaluated in the cycle in which pipeline_empty rises, then one cycle later");
    drained_access("TAP_SET at the rise", WRITE, TAP_SET, 32'h0000_0A07, 0, 1'b0, BUSY, 32'd0);
    drained_access("TAP_SET after the rise", WRITE, TAP_SET, 32'h0000_0A07, 1, 1'b0, OK, 32'd0);
    drained_access("GAIN_A at the rise", WRITE, GAIN_A, 32'hABC0_0123, 0, 1'b0, BUSY, 32'd0);
    drained_access("GAIN_A after the rise", WRITE, GAIN_A, 32'hABC0_0123, 1, 1'b0, OK, 32'd0);
    drained_access("GAIN_B at the rise", WRITE, GAIN_B, 32'h0001_0ABC, 0, 1'b0, BUSY, 32'd0);
    drained_access("GAIN_B after the rise", WRITE, GAIN_B, 32'h0001_0ABC, 1, 1'b0, OK, 32'd0);
    drained_access("BIAS_A at the rise", WRITE, BIAS_A, 32'hFFFF_8001, 0, 1'b0, BUSY, 32'd0);
    drained_access("BIAS_A after the rise", WRITE, BIAS_A, 32'hFFFF_8001, 1, 1'b0, OK, 32'd0);
    drained_access("BIAS_B at the rise", WRITE, BIAS_B, 32'h1234_7FFE, 0, 1'b0, BUSY, 32'd0);
    drained_access("BIAS_B after the rise", WRITE, BIAS_B, 32'h1234_7FFE, 1, 1'b0, OK, 32'd0);
    drained_access("tap write at the rise", WRITE, TAP_MEMORY + 16'h3C, 32'hA5C3_1E0F, 0, 1'b0, BUSY, 32'd0);
    drained_access("tap write after the rise", WRITE, TAP_MEMORY + 16'h3C, 32'hA5C3_1E0F, 1, 1'b0, OK, 32'd0);
    drained_access("arccos write at the rise", WRITE, ARCCOS_MEMORY + 16'd64 * 3 + 16'd17, 32'hF123_4567, 0, 1'b0,
                   BUSY, 32'd0);
    drained_access("arccos write after the rise", WRITE, ARCCOS_MEMORY + 16'd64 * 3 + 16'd17, 32'hF123_4567, 1,
                   1'b0, OK, 32'd0);

    $display("memory reads at the rise and one cycle later");
    drained_access("tap read at the rise", READ, TAP_MEMORY + 16'h91, 32'h3333_3333, 0, 1'b0, BUSY, 32'h3333_3333);
    drained_access("tap read after the rise", READ, TAP_MEMORY + 16'h91, 32'h3333_3333, 1, 1'b0, OK,
                   tap_memory[8'h91]);
    drained_access("arccos read at the rise", READ, ARCCOS_MEMORY + 16'd64 * 5 + 16'd9, 32'h4444_4444, 0, 1'b0, BUSY,
                   32'h4444_4444);
    drained_access("arccos read after the rise", READ, ARCCOS_MEMORY + 16'd64 * 5 + 16'd9, 32'h4444_4444, 1, 1'b0,
                   OK, 32'(arccos_memory[5][9]));

    $display("unguarded requests and rejection at the rise");
    drained_access("CONTROL write at the rise", WRITE, CONTROL, 32'h0000_0000, 0, 1'b0, OK, 32'd0);
    drained_access("GAIN_A read at the rise", READ, GAIN_A, 32'h5555_5555, 0, 1'b0, OK, 32'h123);
    drained_access("TAP_SET out of range at the rise", WRITE, TAP_SET, 32'(TAP_SETS), 0, 1'b0, REJECTED, 32'd0);
    drained_access("TAP_SET out of range after the rise", WRITE, TAP_SET, 32'(TAP_SETS), 1, 1'b0, REJECTED, 32'd0);

    $display("a beat transferred in the cycle before blocks the write");
    drained_access("GAIN_B after a transfer", WRITE, GAIN_B, 32'h0000_0321, 1, 1'b1, BUSY, 32'd0);
    drained_access("GAIN_B without the transfer", WRITE, GAIN_B, 32'h0000_0321, 1, 1'b0, OK, 32'd0);
    drained_access("tap write after a transfer", WRITE, TAP_MEMORY + 16'hC8, 32'h0F1E_2D3C, 1, 1'b1, BUSY, 32'd0);
    drained_access("tap write without the transfer", WRITE, TAP_MEMORY + 16'hC8, 32'h0F1E_2D3C, 1, 1'b0, OK, 32'd0);

    $display("guarded requests while run = 1 waits for the pipeline to drain");
    requests_while_waiting();

    $display("guarded requests evaluated in the cycle in which the waiting load starts");
    request_at_load_start("TAP_SET write at the load start", WRITE, TAP_SET, 32'h0000_0005);
    request_at_load_start("GAIN_A write at the load start", WRITE, GAIN_A, 32'h0000_0789);
    request_at_load_start("tap write at the load start", WRITE, TAP_MEMORY + 16'h5B, 32'h8765_4321);
    request_at_load_start("arccos write at the load start", WRITE, ARCCOS_MEMORY + 16'd64 * 2 + 16'd41, 32'h0ABC_DEF0);
    request_at_load_start("tap read at the load start", READ, TAP_MEMORY + 16'h5B, 32'h9999_9999);

    $display("%0d checks, %0d cycles", checks, cycle);
    if (errors == 0) begin
      $display("PASS control_config_tb: %0d checks", checks);
    end else begin
      $display("FAIL control_config_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $display("FAIL control_config_tb: watchdog");
    $finish;
  end

endmodule
