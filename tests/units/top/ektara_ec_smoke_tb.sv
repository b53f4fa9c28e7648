// ============================================================================
// ektara_ec_smoke_tb.sv  top-level reset, sweep and line hand-off smoke test
// ============================================================================
`timescale 1ns/1ps

module ektara_ec_smoke_tb;

  parameter int LANES = 4;

  localparam real PERIOD       = 7.8125;
  localparam int  READY_LIMIT  = 520;
  localparam int  CYCLE_LIMIT  = 60000;

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef enum int {
    CHECK_RESET_QUIET,
    CHECK_ENABLE_HELD,
    CHECK_READY_TIME,
    CHECK_COEFFICIENT_SWEEP,
    CHECK_TAIL_SWEEP,
    CHECK_TAIL_ZERO,
    CHECK_COEFFICIENT_ZERO,
    CHECK_FFT_START,
    CHECK_FFT_TAKES_START,
    CHECK_HEAD_FREE,
    CHECK_WORK_FREE,
    CHECK_PASS_START,
    CHECK_SNAPSHOT,
    CHECK_LINES_WAITING,
    CHECK_NEXT_LINE_WAITING,
    CHECK_PORT_EXCLUSIVE,
    CHECK_LINES_PASSED,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{
    "reset and sweep: no ready or valid",
    "reset and sweep: unit enable low",
    "ready within 520 cycles of rst_n",
    "sweep: every coefficient word once",
    "sweep: tail words 0-255 once, zero",
    "sweep: tail macro words 0-255 read zero",
    "sweep: coefficient macros read zero",
    "FFT start the cycle after load_done",
    "FFT busy and head_busy after start",
    "head_free",
    "work_free",
    "pass start the cycle after FFT busy falls",
    "pass snapshot from line start",
    "lines_waiting",
    "next_line_waiting: body waits on held memory",
    "one unit per memory port",
    "lines reach their tone pass"
  };

  int check_runs     [CHECK_COUNT];
  int check_failures [CHECK_COUNT];
  int cycle;

  function automatic void check(check_t which, bit condition, string message);
    check_runs[which]++;
    if (!condition) begin
      check_failures[which]++;
      if (check_failures[which] <= 5) begin
        $display("FAIL cycle %0d: %s: %s", cycle, check_name[which], message);
      end
    end
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  logic        tx_smp_valid = 1'b0;
  logic        tx_smp_ready;
  logic [63:0] tx_smp_data = 64'd0;
  logic [2:0]  tx_smp_line = 3'd0;
  logic        tx_smp_last = 1'b0;

  logic        tx_tone_valid = 1'b0;
  logic        tx_tone_ready;
  logic [31:0] tx_tone_data = 32'd0;
  logic [2:0]  tx_tone_line = 3'd0;
  logic [8:0]  tx_tone_index = 9'd0;
  logic [1:0]  tx_tone_kind = 2'd0;

  logic        rx_tone_valid = 1'b0;
  logic        rx_tone_ready;
  logic [31:0] rx_tone_data = 32'd0;
  logic [2:0]  rx_tone_line = 3'd0;
  logic [8:0]  rx_tone_index = 9'd0;

  logic        dec_err_valid = 1'b0;
  logic        dec_err_ready;
  logic [31:0] dec_err_data = 32'd0;
  logic [2:0]  dec_err_line = 3'd0;
  logic [8:0]  dec_err_index = 9'd0;

  logic        out_tone_valid;
  logic        out_tone_ready = 1'b1;
  logic [31:0] out_tone_data;
  logic [2:0]  out_tone_line;
  logic [8:0]  out_tone_index;
  logic [1:0]  out_tone_kind;

  always #(PERIOD / 2.0) clk = ~clk;
  always #10.0 scan_clk = ~scan_clk;

  ektara_ec #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tx_smp_valid   (tx_smp_valid),
    .tx_smp_ready   (tx_smp_ready),
    .tx_smp_data    (tx_smp_data),
    .tx_smp_line    (tx_smp_line),
    .tx_smp_last    (tx_smp_last),
    .tx_tone_valid  (tx_tone_valid),
    .tx_tone_ready  (tx_tone_ready),
    .tx_tone_data   (tx_tone_data),
    .tx_tone_line   (tx_tone_line),
    .tx_tone_index  (tx_tone_index),
    .tx_tone_kind   (tx_tone_kind),
    .rx_tone_valid  (rx_tone_valid),
    .rx_tone_ready  (rx_tone_ready),
    .rx_tone_data   (rx_tone_data),
    .rx_tone_line   (rx_tone_line),
    .rx_tone_index  (rx_tone_index),
    .dec_err_valid  (dec_err_valid),
    .dec_err_ready  (dec_err_ready),
    .dec_err_data   (dec_err_data),
    .dec_err_line   (dec_err_line),
    .dec_err_index  (dec_err_index),
    .out_tone_valid (out_tone_valid),
    .out_tone_ready (out_tone_ready),
    .out_tone_data  (out_tone_data),
    .out_tone_line  (out_tone_line),
    .out_tone_index (out_tone_index),
    .out_tone_kind  (out_tone_kind)
  );

  // ==========================================================================
  // Reset and sweep monitor
  // ==========================================================================

  int  release_cycle = -1;
  int  ready_cycle [4] = '{-1, -1, -1, -1};
  int  coefficient_writes [512];
  int  tail_writes [512];
  int  sweep_cycles;
  bit  sweep_over;
  bit  sweep_seen_done;
  bit  sweep_checked;
  bit  ready_checked;
  int  lines_started;
  int  passes_started;

  always @(negedge clk) begin
    automatic logic [3:0] readies;

    cycle++;
    readies = {dec_err_ready, rx_tone_ready, tx_tone_ready, tx_smp_ready};

    // The sweep is over once it has been seen and has ended.
    if (dut.sweep_active) begin
      sweep_cycles++;
    end else if (sweep_cycles > 0) begin
      sweep_over = 1'b1;
    end

    if (!sweep_over) begin
      check(CHECK_RESET_QUIET, readies == 4'd0 && !out_tone_valid,
            $sformatf("readies %b, out_tone_valid %b", readies, out_tone_valid));
      check(CHECK_ENABLE_HELD, !dut.units_enable, "unit enable high before the sweep ends");
    end

    if (dut.sweep_active) begin
      coefficient_writes[dut.sweep_address]++;
    end

    if (!sweep_over && dut.tail_wr_en) begin
      tail_writes[dut.tail_wr_addr]++;
      check(CHECK_TAIL_SWEEP, dut.tail_wr_data == 32'd0, "nonzero tail sweep data");
    end

    if (sweep_over && !sweep_seen_done) begin
      sweep_seen_done = 1'b1;
      for (int word = 0; word < 512; word++) begin
        check(CHECK_COEFFICIENT_SWEEP, coefficient_writes[word] == 1,
              $sformatf("coefficient word %0d swept %0d times", word, coefficient_writes[word]));
        check(CHECK_TAIL_SWEEP, tail_writes[word] == ((word < 256) ? 1 : 0),
              $sformatf("tail word %0d written %0d times", word, tail_writes[word]));
      end
    end

    if (rst_n && release_cycle >= 0) begin
      for (int port = 0; port < 4; port++) begin
        if (readies[port] && ready_cycle[port] < 0) begin
          ready_cycle[port] = cycle - release_cycle;
        end
      end
    end

    if (!ready_checked && release_cycle >= 0 && cycle - release_cycle > READY_LIMIT + 1) begin
      ready_checked = 1'b1;
      for (int port = 0; port < 4; port++) begin
        check(CHECK_READY_TIME, ready_cycle[port] >= 0 && ready_cycle[port] <= READY_LIMIT,
              $sformatf("ready %0d first high %0d cycles after rst_n", port, ready_cycle[port]));
      end
    end

    // The behavioural macro holds X until written, so a word the sweep missed
    // reads back as X in a four-state simulator.
    if (sweep_seen_done && !sweep_checked) begin
      sweep_checked = 1'b1;
      for (int word = 0; word < 256; word++) begin
        check(CHECK_TAIL_ZERO, dut.u_tail.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] === 32'd0,
              $sformatf("tail word %0d holds %h", word, dut.u_tail.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word]));
      end
    end
  end

  // Each slice writes its sweep a few cycles behind the sweep address.
  `define COEFFICIENT_ZERO(SLICE, MACRO) \
    for (int word = 0; word < 512; word++) begin \
      check(CHECK_COEFFICIENT_ZERO, \
            dut.u_kernel.u_slice_``SLICE.u_coef_``MACRO.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] === 64'd0, \
            $sformatf("slice %0d macro %0d word %0d not zero", SLICE, MACRO, word)); \
    end

  initial begin
    wait (sweep_over);
    repeat (16) @(negedge clk);
    `COEFFICIENT_ZERO(1, 0)
    `COEFFICIENT_ZERO(1, 1)
    `COEFFICIENT_ZERO(1, 2)
    `COEFFICIENT_ZERO(1, 3)
    `COEFFICIENT_ZERO(3, 0)
    `COEFFICIENT_ZERO(3, 1)
    `COEFFICIENT_ZERO(3, 2)
    `COEFFICIENT_ZERO(3, 3)
    `COEFFICIENT_ZERO(5, 0)
    `COEFFICIENT_ZERO(5, 1)
    `COEFFICIENT_ZERO(5, 2)
    `COEFFICIENT_ZERO(5, 3)
  end

  // ==========================================================================
  // Line hand-off monitor
  // ==========================================================================

  typedef struct packed {
    logic [2:0] line;
    logic [3:0] step;
    logic       freeze;
    logic [2:0] kernel_freeze;
  } snapshot_t;

  snapshot_t snapshots [$];
  int        lines_in_process [8];
  bit        previous_load_done;
  bit        previous_fft_start;
  bit        fft_running;
  bit        fft_fell;
  bit        previous_head_busy;
  bit        previous_memory_busy;
  bit        previous_body_waiting;
  bit        previous_work_free;

  always @(negedge clk) begin
    automatic logic [7:0] expected_waiting;
    automatic snapshot_t  expected;
    automatic bit         memory_busy;

    if (dut.core_rst_n) begin
      // FFT start
      check(CHECK_FFT_START, dut.fft_start == previous_load_done,
            $sformatf("fft_start %b, load_done a cycle before %b", dut.fft_start, previous_load_done));
      if (previous_fft_start) begin
        check(CHECK_FFT_TAKES_START, dut.fft_busy && dut.fft_head_busy, "FFT did not take start");
        fft_running = 1'b1;
      end

      // head buffer
      memory_busy = dut.fft_start || dut.fft_busy || dut.pass_start || dut.pass_active;
      if (dut.load_done || dut.fft_start || dut.fft_head_busy) begin
        check(CHECK_HEAD_FREE, !dut.head_free, "head_free high while a head is unread");
      end else if (!previous_head_busy) begin
        check(CHECK_HEAD_FREE, dut.head_free, "head_free low with no head unread");
      end

      // working memory
      if (memory_busy) begin
        check(CHECK_WORK_FREE, !dut.work_free, "work_free high while the memory is held");
      end else if (!previous_memory_busy && !dut.load_done && !previous_load_done) begin
        check(CHECK_WORK_FREE, dut.work_free, "work_free low with the memory idle");
      end
      // The body opens in the cycle that it sees work_free, so only a wait
      // that goes on after such a cycle is a fault.
      if (dut.body_waiting && previous_body_waiting && previous_work_free) begin
        check(CHECK_WORK_FREE, 1'b0, "body still waits a cycle after work_free was high");
      end

      // pass start
      check(CHECK_PASS_START, dut.pass_start == fft_fell,
            $sformatf("pass_start %b, FFT busy fell a cycle before %b", dut.pass_start, fft_fell));
      fft_fell = fft_running && !dut.fft_busy && !previous_fft_start;
      if (fft_fell) begin
        fft_running = 1'b0;
      end

      // snapshots
      if (dut.line_start) begin
        lines_started++;
        snapshots.push_back({dut.line_start_line, dut.step_value, dut.freeze_value[dut.line_start_line],
                             dut.kernel_freeze_value});
      end
      if (dut.pass_start) begin
        passes_started++;
        if (snapshots.size() == 0) begin
          check(CHECK_SNAPSHOT, 1'b0, "pass start with no line started");
        end else begin
          expected = snapshots.pop_front();
          check(CHECK_SNAPSHOT,
                {dut.pass_start_line, dut.pass_start_step, dut.pass_start_freeze, dut.pass_start_kernel_freeze}
                == expected,
                $sformatf("pass line %0d step %0d freeze %b mask %b, expected line %0d step %0d freeze %b mask %b",
                          dut.pass_start_line, dut.pass_start_step, dut.pass_start_freeze,
                          dut.pass_start_kernel_freeze, expected.line, expected.step, expected.freeze,
                          expected.kernel_freeze));
        end
      end

      // lines waiting, visible the cycle after line_start and pass_start
      expected_waiting = 8'd0;
      for (int line = 0; line < 8; line++) begin
        expected_waiting[line] = (lines_in_process[line] > 0);
      end
      if (dut.claim_valid) begin
        expected_waiting[dut.claim_line] = 1'b1;
      end
      check(CHECK_LINES_WAITING, dut.lines_waiting == expected_waiting,
            $sformatf("lines_waiting %b, expected %b", dut.lines_waiting, expected_waiting));
      if (dut.line_start) begin
        lines_in_process[dut.line_start_line]++;
      end
      if (dut.pass_start && lines_in_process[dut.pass_start_line] > 0) begin
        lines_in_process[dut.pass_start_line]--;
      end

      check(CHECK_NEXT_LINE_WAITING, dut.next_line_waiting == (dut.body_waiting && !dut.work_free),
            "differs from body_waiting with the memory held");

      // memory ports
      for (int bank = 0; bank < 2; bank++) begin
        check(CHECK_PORT_EXCLUSIVE, !(dut.fft_work_rd_en[bank] && dut.kernel_work_rd_en[bank]),
              $sformatf("bank %0d read by FFT and kernel", bank));
        check(CHECK_PORT_EXCLUSIVE, !(dut.fft_work_wr_en[bank] && dut.fe_work_wr_en[bank]),
              $sformatf("bank %0d written by FFT and front end", bank));
      end
      check(CHECK_PORT_EXCLUSIVE, !(dut.fft_head_rd_en && dut.fe_tail_rd_en), "tail read by FFT and front end");
      check(CHECK_PORT_EXCLUSIVE, !(dut.sweep_tail_wr_en && dut.fe_tail_wr_en), "tail written by sweep and front end");

      previous_load_done   = dut.load_done;
      previous_fft_start   = dut.fft_start;
      previous_head_busy   = dut.fft_head_busy;
      previous_memory_busy = memory_busy;
      previous_body_waiting = dut.body_waiting;
      previous_work_free   = dut.work_free;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change at the falling edge and ready is sampled a quarter period
  // later, so every transfer happens on the rising edge in between.
  task automatic register_write(input logic [8:0] address, input logic [31:0] value);
    bit accepted;

    tx_tone_valid = 1'b1;
    tx_tone_kind  = 2'd1;
    tx_tone_index = address;
    tx_tone_data  = value;
    tx_tone_line  = 3'd0;
    do begin
      #(PERIOD / 4.0);
      accepted = tx_tone_ready;
      @(negedge clk);
    end while (!accepted);
    tx_tone_valid = 1'b0;
  endtask

  task automatic send_beat(input logic [2:0] line, input logic last);
    bit accepted;

    tx_smp_valid = 1'b1;
    tx_smp_line  = line;
    tx_smp_last  = last;
    tx_smp_data  = {$urandom, $urandom};
    do begin
      #(PERIOD / 4.0);
      accepted = tx_smp_ready;
      @(negedge clk);
    end while (!accepted);
    tx_smp_valid = 1'b0;
    tx_smp_last  = 1'b0;
  endtask

  task automatic send_line(input logic [2:0] line);
    for (int beat = 0; beat < 1024; beat++) begin
      send_beat(line, beat == 1023);
    end
  endtask

  bit kernel_masks;

  initial begin
    kernel_masks = $test$plusargs("kernel_masks");

    // every stream offers a beat through reset and the sweep
    tx_smp_valid  = 1'b1;
    tx_tone_valid = 1'b1;
    rx_tone_valid = 1'b1;
    dec_err_valid = 1'b1;

    // Reset falls before the first clock edge so that every asynchronous
    // reset acts on flops that start at random values. A two-state start
    // gives the synchronized reset no falling edge when it starts low, and a
    // unit whose clock is gated would then never be reset, so the core reset
    // is briefly forced high to make that edge.
    #0.5;
    force dut.core_rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    #0.5;
    release dut.core_rst_n;
    repeat (8) @(negedge clk);
    #1.0;
    rst_n = 1'b1;
    release_cycle = cycle;

    wait (ready_checked);
    @(negedge clk);
    tx_smp_valid  = 1'b0;
    tx_tone_valid = 1'b0;
    rx_tone_valid = 1'b0;
    dec_err_valid = 1'b0;
    repeat (4) @(negedge clk);

    // The beats offered so far carried no last, so one beat with last ends
    // the drop after reset.
    register_write(9'h000, 32'd3);
    register_write(9'h002, 32'h0000_0020);
    if (kernel_masks) begin
      register_write(9'h004, 32'd5);
    end
    send_beat(3'd0, 1'b1);

    // Line 2's pass starts before line 7 does, so the snapshots are seen
    // both with a line behind the pass and with none.
    fork
      begin
        send_line(3'd5);
        send_line(3'd2);
        wait (passes_started == 2);
        @(negedge clk);
        send_line(3'd7);
      end
      begin
        wait (lines_started == 1);
        @(negedge clk);
        register_write(9'h000, 32'd6);
        register_write(9'h002, 32'h0000_0000);
        if (kernel_masks) begin
          register_write(9'h004, 32'd2);
        end
      end
    join

    wait (passes_started >= 2 && lines_started == 3 && !dut.pass_active);
    repeat (20) @(negedge clk);
    finish_test();
  end

  initial begin
    wait (cycle == CYCLE_LIMIT);
    $display("FAIL cycle %0d: time limit, %0d lines started and %0d passes started", cycle, lines_started, passes_started);
    check(CHECK_LINES_PASSED, 1'b0, "time limit reached");
    finish_test();
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  function automatic void finish_test();
    int passed;
    int failed;

    check(CHECK_LINES_PASSED, passes_started >= 2, $sformatf("%0d passes started", passes_started));
    passed = 0;
    failed = 0;
    for (int which = 0; which < CHECK_COUNT; which++) begin
      if (check_runs[which] == 0) begin
        $display("FAIL  %8s  %s, never evaluated", "-", check_name[which]);
        failed++;
      end else if (check_failures[which] != 0) begin
        $display("FAIL  %8d  %s, %0d failed", check_runs[which], check_name[which], check_failures[which]);
        failed++;
      end else begin
        $display("pass  %8d  %s", check_runs[which], check_name[which]);
        passed++;
      end
    end
    $display("LANES %0d: ready after %0d %0d %0d %0d cycles, %0d lines started, %0d passes started",
             LANES, ready_cycle[0], ready_cycle[1], ready_cycle[2], ready_cycle[3], lines_started, passes_started);
    if (kernel_masks) begin
      $display("kernel masks: 5, then 2 after the first line start");
    end
    $display("smoke: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top smoke test failed");
    end
    $finish;
  endfunction

endmodule
