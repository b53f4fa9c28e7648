// ============================================================================
// ektara_tb.sv  self-checking top-level bench for ektara_ec
// ============================================================================
`timescale 1ns / 1ps

module ektara_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int MaxSamples    = 131072;
  localparam int MaxTones      = 65536;
  localparam int MaxOutputs    = 65536;
  localparam int MaxReads      = 4096;
  localparam int MaxEvents     = 1024;
  localparam int MaxPending    = 64;
  localparam int MaxReported   = 20;
  localparam int CounterCount  = 12;
  localparam int ReadyRise     = 516;
  localparam int LatencyLimit  = 8;
  localparam int RoundTrip     = 16;
  localparam int LateError     = 20;
  localparam int StallGapMax   = 6;
  localparam int OutBurstMin   = 8;
  localparam int OutBurstMax   = 24;
  localparam int ScanCycles    = 4000;
  localparam int QuietDefault  = 4000;
  localparam int ShiftClocks   = 600;
  localparam int PowerOnLength = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk;
  logic        scan_clk;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        tx_smp_valid;
  logic        tx_smp_ready;
  logic [63:0] tx_smp_data;
  logic [2:0]  tx_smp_line;
  logic        tx_smp_last;
  logic        tx_tone_valid;
  logic        tx_tone_ready;
  logic [31:0] tx_tone_data;
  logic [2:0]  tx_tone_line;
  logic [8:0]  tx_tone_index;
  logic [1:0]  tx_tone_kind;
  logic        rx_tone_valid;
  logic        rx_tone_ready;
  logic [31:0] rx_tone_data;
  logic [2:0]  rx_tone_line;
  logic [8:0]  rx_tone_index;
  logic        dec_err_valid;
  logic        dec_err_ready;
  logic [31:0] dec_err_data;
  logic [2:0]  dec_err_line;
  logic [8:0]  dec_err_index;
  logic        out_tone_valid;
  logic        out_tone_ready;
  logic [31:0] out_tone_data;
  logic [2:0]  out_tone_line;
  logic [8:0]  out_tone_index;
  logic [1:0]  out_tone_kind;

  ektara_ec dut (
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
  // Case files
  // ==========================================================================
  // A spare bit above each word marks an entry that the file did not fill,
  // so a short or missing file is caught against the counts in meta.hex.
  logic [35:0] meta_mem     [16];
  logic [71:0] smp_mem      [MaxSamples];
  logic [47:0] tx_mem       [MaxTones];
  logic [47:0] rx_mem       [MaxTones];
  logic [39:0] dec_mem      [MaxTones];
  logic [47:0] out_mem      [MaxOutputs];
  logic [47:0] reads_mem    [MaxReads];
  logic [19:0] counters_mem [CounterCount + 1];
  logic [67:0] events_mem   [MaxEvents];

  int smp_count;
  int tx_count;
  int rx_count;
  int out_count;
  int reads_count;
  int warmup;
  int event_count;

  string test_name;
  string case_dir;
  int    seed;
  int    trace_until;
  int    report_limit;
  real   period_ns;

  // ==========================================================================
  // Stream order
  // ==========================================================================
  // Gates from events.hex: the beat at a stream position waits until another
  // stream has transferred a count of beats, or for a pause of some cycles
  localparam int StreamSamples  = 0;
  localparam int StreamTransmit = 1;
  localparam int StreamReceive  = 2;
  localparam int ConditionPause = 3;
  int gate_count;
  int gate_stream    [MaxEvents];
  int gate_condition [MaxEvents];
  int gate_amount    [MaxEvents];
  int gate_position  [MaxEvents];
  int gate_started   [MaxEvents];

  // ==========================================================================
  // Run state
  // ==========================================================================
  int  cycle;
  int  error_count;
  string first_error;
  bit  finished;

  int  smp_ptr;
  int  tx_ptr;
  int  rx_ptr;
  int  out_ptr;
  int  reads_ptr;

  // reset
  int  reset_release_at;
  int  released_at;
  bit  sweep_checks;
  bit  in_scan;

  // access resets of events.hex: the streams stand idle through the reset
  // and present their next beats in the first cycle after release
  localparam int AccessShift   = 16;
  localparam int AccessPowerOn = 17;
  bit  hold_streams;
  bit  access_check;
  bit  power_on_access;
  bit  shift_request;
  int  shift_length;
  bit  release_error;
  logic [31:0] release_error_data;
  logic [2:0]  release_error_line;
  logic [8:0]  release_error_index;

  // errors in flight
  int  pend_time    [MaxPending];
  int  pend_tone    [MaxPending];
  int  pend_seq     [MaxPending];
  bit  pend_used    [MaxPending];
  bit  pend_exact   [MaxPending];
  bit  pend_late    [MaxPending];
  logic [31:0] pend_data  [MaxPending];
  logic [2:0]  pend_line  [MaxPending];
  logic [8:0]  pend_index [MaxPending];
  int  pend_next_seq;
  int  err_slot;
  int  normal_delay;
  int  last_normal_time;
  bit  swap_held;
  logic [31:0] swap_data;
  logic [2:0]  swap_line;
  logic [8:0]  swap_index;
  int  swap_tone_time;

  // received tones transferred and their outputs
  int  rxlog_beat [MaxTones];
  int  rxlog_time [MaxTones];
  int  rxlog_count;
  int  rx_seen_ptr;
  int  rx_out_ptr;
  int  last_ready_low;
  int  max_latency;
  int  last_tx_fire;

  // quiet window and end of run
  bit  quiesce;
  bit  quiet_window;
  int  quiet_end_at;
  int  quiet_length;
  int  phase;
  int  counter_ptr;
  int  counter_out_ptr;
  int  phase_timer;
  int  last_progress;
  int  cycle_limit;
  bit  check_err_ready;

  // figure windows marked by events.hex
  localparam int MarkLoadStart = 0;
  localparam int MarkLoadEnd   = 1;
  localparam int MarkIdleStart = 2;
  localparam int MarkIdleEnd   = 3;
  int  line_end_count;
  int  mark_due   [MaxEvents];
  int  mark_cycle [4];
  int  mark_lines [4];
  bit  mark_seen  [4];
  bit  idle_window;

  // scan shift clock
  bit  scan_clock_on;

  // random gaps
  logic [31:0] prng;
  int  smp_gap;
  int  tx_gap;
  int  rx_gap;
  int  out_hold;

  // output holds of events.hex: out_tone_ready low before this cycle
  int  out_held_until;

  // values seen at the coming edge
  bit  e_rst;
  bit  e_smp_valid,  e_smp_ready;
  bit  e_tx_valid,   e_tx_ready;
  bit  e_rx_valid,   e_rx_ready;
  bit  e_err_valid,  e_err_ready;
  bit  e_out_valid,  e_out_ready;
  logic [45:0] e_out_word;

  localparam int PhaseRun      = 0;
  localparam int PhaseSettle   = 1;
  localparam int PhaseCounters = 2;
  localparam int PhaseFinal    = 3;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [15:0] sat16(input int value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] complex_error(input logic [31:0] cancelled,
                                                input logic [31:0] decision);
    int real_part;
    int imag_part;
    real_part = int'($signed(cancelled[31:16])) - int'($signed(decision[31:16]));
    imag_part = int'($signed(cancelled[15:0])) - int'($signed(decision[15:0]));
    return {sat16(real_part), sat16(imag_part)};
  endfunction

  function automatic string word_text(input logic [45:0] word);
    return $sformatf("kind %0d line %0d index %0d data %08h",
                     word[45:44], word[43:41], word[40:32], word[31:0]);
  endfunction

  function automatic string case_file(input string name);
    return {case_dir, "/", test_name, "/", name};
  endfunction

  function automatic logic [31:0] next_random();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic bit stall_draw();
    if (test_name != "stalls") return 1'b0;
    return next_random()[1:0] == 2'd0;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= report_limit)
      $display("MISMATCH cycle %0d: %s", cycle, message);
    if (error_count >= report_limit) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d mismatches)", first_error, error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Loading
  // ==========================================================================
  task automatic check_filled(input string name, input int count, input int capacity,
                              input bit short_found, input bit long_found);
    if (count > capacity)
      fail($sformatf("%s: %0d entries exceed the bench's %0d", name, count, capacity));
    else if (short_found)
      fail($sformatf("%s: fewer entries than meta.hex gives (%0d)", name, count));
    else if (long_found)
      fail($sformatf("%s: more entries than meta.hex gives (%0d)", name, count));
  endtask

  task automatic load_case();
    bit short_found;
    bit long_found;

    foreach (meta_mem[i]) meta_mem[i] = {4'h1, 32'h0};
    foreach (smp_mem[i]) smp_mem[i] = {4'h1, 68'h0};
    foreach (tx_mem[i]) tx_mem[i] = {2'b10, 46'h0};
    foreach (rx_mem[i]) rx_mem[i] = {4'h8, 44'h0};
    foreach (dec_mem[i]) dec_mem[i] = {4'h8, 36'h0};
    foreach (out_mem[i]) out_mem[i] = {2'b10, 46'h0};
    foreach (reads_mem[i]) reads_mem[i] = {2'b10, 46'h0};
    foreach (counters_mem[i]) counters_mem[i] = {3'b100, 17'h0};
    foreach (events_mem[i]) events_mem[i] = {4'h8, 64'h0};

    $readmemh(case_file("meta.hex"), meta_mem);
    for (int i = 0; i < 7; i++) begin
      if (meta_mem[i][32]) begin
        fail($sformatf("meta.hex: line %0d missing in %s", i, case_file("meta.hex")));
        finish_run();
      end
    end
    smp_count   = int'(meta_mem[0][31:0]);
    tx_count    = int'(meta_mem[1][31:0]);
    rx_count    = int'(meta_mem[2][31:0]);
    out_count   = int'(meta_mem[3][31:0]);
    reads_count = int'(meta_mem[4][31:0]);
    warmup      = int'(meta_mem[6][31:0]);

    $readmemh(case_file("smp.hex"), smp_mem);
    $readmemh(case_file("tx.hex"), tx_mem);
    $readmemh(case_file("rx.hex"), rx_mem);
    $readmemh(case_file("dec.hex"), dec_mem);
    $readmemh(case_file("out.hex"), out_mem);
    $readmemh(case_file("reads.hex"), reads_mem);
    $readmemh(case_file("counters.hex"), counters_mem);
    $readmemh(case_file("events.hex"), events_mem);

    short_found = 1'b0;
    for (int i = 0; i < smp_count && i < MaxSamples; i++) short_found |= smp_mem[i][68];
    long_found = smp_count < MaxSamples && !smp_mem[smp_count][68];
    check_filled("smp.hex", smp_count, MaxSamples, short_found, long_found);

    short_found = 1'b0;
    for (int i = 0; i < tx_count && i < MaxTones; i++) short_found |= tx_mem[i][47];
    long_found = tx_count < MaxTones && !tx_mem[tx_count][47];
    check_filled("tx.hex", tx_count, MaxTones, short_found, long_found);

    short_found = 1'b0;
    for (int i = 0; i < rx_count && i < MaxTones; i++) short_found |= rx_mem[i][47] | dec_mem[i][39];
    long_found = rx_count < MaxTones && !(rx_mem[rx_count][47] && dec_mem[rx_count][39]);
    check_filled("rx.hex and dec.hex", rx_count, MaxTones, short_found, long_found);

    short_found = 1'b0;
    for (int i = 0; i < out_count && i < MaxOutputs; i++) short_found |= out_mem[i][47];
    long_found = out_count < MaxOutputs && !out_mem[out_count][47];
    check_filled("out.hex", out_count, MaxOutputs, short_found, long_found);

    short_found = 1'b0;
    for (int i = 0; i < reads_count && i < MaxReads; i++) short_found |= reads_mem[i][47];
    long_found = reads_count < MaxReads && !reads_mem[reads_count][47];
    check_filled("reads.hex", reads_count, MaxReads, short_found, long_found);

    short_found = 1'b0;
    for (int i = 0; i < CounterCount; i++) short_found |= counters_mem[i][19];
    check_filled("counters.hex", CounterCount, CounterCount, short_found, 1'b0);

    event_count = 0;
    while (event_count < MaxEvents && !events_mem[event_count][67]
           && events_mem[event_count][63:60] != 4'd0)
      event_count++;

    for (int e = 0; e < event_count; e++) begin
      if (events_mem[e][63:60] == 4'd8 && (e == 0 || !(events_mem[e - 1][63:60] inside {4'd7, 4'd10})))
        fail($sformatf("events.hex: decision error %0d follows no access reset or error event", e));
      if (events_mem[e][63:60] == 4'd10 && (e + 1 >= event_count || events_mem[e + 1][63:60] != 4'd8))
        fail($sformatf("events.hex: error event %0d is not followed by its decision error", e));
      if (events_mem[e][63:60] == 4'd7 && events_mem[e][32 + AccessPowerOn] && e != 0)
        fail($sformatf("events.hex: power-on reset %0d is not the first event", e));
    end

    gate_count = 0;
    for (int e = 0; e < event_count; e++) begin
      if (events_mem[e][63:60] != 4'd5) continue;
      gate_stream[gate_count]    = int'(events_mem[e][59:58]);
      gate_condition[gate_count] = int'(events_mem[e][57:56]);
      gate_amount[gate_count]    = int'(events_mem[e][55:32]);
      gate_position[gate_count]  = int'(events_mem[e][31:0]);
      gate_started[gate_count]   = -1;
      if (gate_stream[gate_count] > StreamReceive || gate_stream[gate_count] == gate_condition[gate_count])
        fail($sformatf("events.hex: gate %0d waits on itself or on no stream", e));
      gate_count++;
    end

    if (error_count != 0) finish_run();
  endtask

  // ==========================================================================
  // Decision errors
  // ==========================================================================
  task automatic schedule_error(input int when, input logic [31:0] data, input logic [2:0] line,
                                input logic [8:0] index, input int tone_time, input bit exact,
                                input bit late);
    int slot;
    slot = -1;
    for (int i = 0; i < MaxPending; i++)
      if (slot < 0 && !pend_used[i]) slot = i;
    if (slot < 0) begin
      fail("bench: more than 64 decision errors waiting");
      return;
    end
    pend_used[slot] = 1'b1;
    pend_time[slot] = when;
    pend_tone[slot] = tone_time;
    pend_exact[slot] = exact;
    pend_late[slot] = late;
    pend_data[slot] = data;
    pend_line[slot] = line;
    pend_index[slot] = index;
    pend_seq[slot] = pend_next_seq++;
  endtask

  function automatic int pending_errors();
    int count;
    count = 0;
    for (int i = 0; i < MaxPending; i++) count += int'(pend_used[i]);
    return count;
  endfunction

  function automatic int draw_delay();
    if (test_name == "stalls") return 1 + int'(next_random() % 10);
    return normal_delay;
  endfunction

  // a cancelled tone has been transferred at this cycle: answer it as its
  // dec.hex line says
  task automatic answer_tone(input int beat, input logic [31:0] cancelled);
    logic [3:0]  action;
    logic [31:0] error;
    logic [2:0]  line;
    logic [8:0]  index;
    int when;
    int sent_at;

    action = dec_mem[beat][35:32];
    error  = complex_error(cancelled, dec_mem[beat][31:0]);
    line   = rx_mem[beat][43:41];
    index  = rx_mem[beat][40:32];
    sent_at = -1;

    case (action)
      4'd0: begin
        when = cycle + draw_delay();
        if (when <= last_normal_time) when = last_normal_time + 1;
        last_normal_time = when;
        schedule_error(when, error, line, index, cycle, normal_delay == RoundTrip, 1'b0);
        sent_at = when;
      end
      4'd1: ;
      4'd2: begin
        when = cycle + draw_delay();
        if (when <= last_normal_time) when = last_normal_time + 1;
        last_normal_time = when + 1;
        schedule_error(when, error, line, index, cycle, 1'b0, 1'b0);
        schedule_error(when + 1, error, line, index, cycle, 1'b0, 1'b1);
        sent_at = when + 1;
      end
      4'd3: schedule_error(cycle + LateError, error, line, index, cycle, 1'b1, 1'b1);
      4'd4: begin
        schedule_error(cycle + RoundTrip, error, line, index, cycle, 1'b1, 1'b0);
        sent_at = cycle + RoundTrip;
      end
      4'd5: ;
      4'd6: ;
      default: fail($sformatf("dec.hex: unknown action %0d on line %0d", action, beat));
    endcase

    if (swap_held) begin
      if (sent_at < 0) sent_at = cycle + normal_delay;
      schedule_error(sent_at + 1, swap_data, swap_line, swap_index, swap_tone_time, 1'b0, 1'b1);
      swap_held = 1'b0;
    end

    if (action == 4'd5) begin
      swap_held = 1'b1;
      swap_data = error;
      swap_line = line;
      swap_index = index;
      swap_tone_time = cycle;
    end
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================
  task automatic check_output(input logic [45:0] word);
    int beat;
    logic [45:0] expected;
    int counter;

    if (word[45:44] <= 2'd1) begin
      if (rx_out_ptr >= rxlog_count) begin
        fail($sformatf("out: %s with no received tone outstanding", word_text(word)));
        return;
      end
      beat = rxlog_beat[rx_out_ptr];
      rx_out_ptr++;
      if (out_ptr >= out_count) begin
        fail($sformatf("out: extra output %0d, seen %s", out_ptr, word_text(word)));
      end else begin
        expected = out_mem[out_ptr][45:0];
        if (word[45:32] != expected[45:32]
            || (out_ptr >= warmup && word[31:0] != expected[31:0]))
          fail($sformatf("out %0d (rx beat %0d): expected %s, seen %s",
                         out_ptr, beat, word_text(expected), word_text(word)));
        if (word[40:32] == 9'd511) line_end_count++;
      end
      out_ptr++;
      if (word[45:44] == 2'd0 && dec_mem[beat][35:32] != 4'd6) answer_tone(beat, word[31:0]);
      return;
    end

    if (phase >= PhaseCounters) begin
      counter = counter_out_ptr;
      counter_out_ptr++;
      if (counter >= CounterCount) begin
        fail($sformatf("reads: extra read data after the counters, seen %s", word_text(word)));
      end else if (word[45:44] != 2'd3 || int'(word[40:32]) != 16 + counter
                   || word[43:41] != 3'd0 || word[31:16] != 16'd0
                   || (counters_mem[counter][16] && word[15:0] != counters_mem[counter][15:0])) begin
        fail($sformatf("counter 0x%03h: expected %s, seen %s", 16 + counter,
                       counters_mem[counter][16] ? $sformatf("%04h", counters_mem[counter][15:0]) : "(unchecked)",
                       word_text(word)));
      end
      return;
    end

    if (reads_ptr >= reads_count) begin
      fail($sformatf("reads: extra read data %0d, seen %s", reads_ptr, word_text(word)));
    end else begin
      expected = reads_mem[reads_ptr][45:0];
      if (word != expected)
        fail($sformatf("reads %0d: expected %s, seen %s", reads_ptr, word_text(expected),
                       word_text(word)));
    end
    reads_ptr++;
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================
  task automatic start_reset(input int length);
    rst_n = 1'b0;
    reset_release_at = cycle + length;
    sweep_checks = 1'b0;
    for (int i = 0; i < MaxPending; i++) pend_used[i] = 1'b0;
    swap_held = 1'b0;
    dec_err_valid = 1'b0;
    rx_seen_ptr = rxlog_count;
    rx_out_ptr = rxlog_count;
    last_normal_time = 0;
  endtask

  // An access reset idles every input stream until release. Event 8 after it
  // gives the decision error presented with the other streams' next beats.
  task automatic start_access_reset(input int e);
    int length;
    string mode;
    length = int'(events_mem[e][32 +: 16]);
    if (length < 4) fail($sformatf("events.hex: reset of %0d cycles is below the minimum", length));
    hold_streams = 1'b1;
    release_error = 1'b0;
    if (e + 1 < event_count && events_mem[e + 1][63:60] == 4'd8) begin
      release_error       = 1'b1;
      release_error_line  = events_mem[e + 1][43:41];
      release_error_index = events_mem[e + 1][40:32];
      release_error_data  = events_mem[e + 1][31:0];
      event_fired[e + 1]  = 1'b1;
    end
    event_fired[e] = 1'b1;
    mode = events_mem[e][32 + AccessShift] ? "shift" : "func";
    if (!events_mem[e][32 + AccessPowerOn])
      $display("access reset event %0d at cycle %0d (samples %0d, tx %0d, rx %0d) for %0d cycles in %s mode", e,
               cycle, smp_ptr, tx_ptr, rx_ptr, length, mode);
    start_reset(length);
    if (events_mem[e][32 + AccessShift]) begin
      reset_release_at = 32'h7FFF_FFFF;
      shift_request = 1'b1;
      shift_length = length;
    end
    tx_smp_valid  = 1'b0;
    tx_tone_valid = 1'b0;
    rx_tone_valid = 1'b0;
  endtask

  // Called in the cycle of release, before the first rising edge with
  // rst_n high: every input stream must have a beat to present.
  task automatic present_at_release();
    hold_streams = 1'b0;
    if (!tx_smp_valid && smp_may_go(smp_ptr) && phase == PhaseRun) begin
      tx_smp_valid = 1'b1;
      tx_smp_last  = smp_mem[smp_ptr][67];
      tx_smp_line  = smp_mem[smp_ptr][66:64];
      tx_smp_data  = smp_mem[smp_ptr][63:0];
    end
    if (!tx_tone_valid && tx_may_go(tx_ptr) && phase == PhaseRun) begin
      tx_tone_valid = 1'b1;
      tx_tone_kind  = tx_mem[tx_ptr][45:44];
      tx_tone_line  = tx_mem[tx_ptr][43:41];
      tx_tone_index = tx_mem[tx_ptr][40:32];
      tx_tone_data  = tx_mem[tx_ptr][31:0];
    end
    if (!rx_tone_valid && rx_may_go(rx_ptr) && phase == PhaseRun) begin
      rx_tone_valid = 1'b1;
      rx_tone_line  = rx_mem[rx_ptr][43:41];
      rx_tone_index = rx_mem[rx_ptr][40:32];
      rx_tone_data  = rx_mem[rx_ptr][31:0];
    end
    if (!tx_smp_valid) fail("access reset: no sample beat presented in the first cycle after release");
    if (!tx_tone_valid) fail("access reset: no transmit-tone beat presented in the first cycle after release");
    if (!rx_tone_valid) fail("access reset: no received-tone beat presented in the first cycle after release");
    if (!release_error) fail("access reset: no decision error given for the first cycle after release");
    dec_err_valid = 1'b1;
    dec_err_data  = release_error_data;
    dec_err_line  = release_error_line;
    dec_err_index = release_error_index;
    err_slot      = -1;
    release_error = 1'b0;
    access_check  = 1'b1;
  endtask

  task automatic check_quiet_ports(input string when);
    if (tx_smp_ready || tx_tone_ready || rx_tone_ready || dec_err_ready || out_tone_valid)
      fail($sformatf("ready or valid high %s (smp %b tx %b rx %b err %b out %b)", when, tx_smp_ready,
                     tx_tone_ready, rx_tone_ready, dec_err_ready, out_tone_valid));
  endtask

  // Shift-mode reset: scan_mode rises under reset, the block is released to
  // shift with the synchronizer bypassed, and scan_clk stops low. rst_n then
  // falls for the reset's length in clk cycles while scan_mode is still 1,
  // so that the synchronizer sees no clock edge in it. scan_mode falls in
  // the last cycle of the pulse, 1 ns ahead of the release.
  task automatic shift_reset(input int length);
    in_scan = 1'b1;
    @(negedge clk);
    check_quiet_ports("while rst_n low");
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    scan_clock_on = 1'b1;
    repeat (ShiftClocks) begin
      @(negedge scan_clk);
      scan_in = next_random()[15:0];
    end
    scan_clock_on = 1'b0;
    scan_in = 16'd0;

    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      check_quiet_ports($sformatf("in cycle %0d of a shift-mode reset", i + 1));
    end
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    #1 rst_n = 1'b1;
    in_scan = 1'b0;
    released_at  = cycle;
    sweep_checks = 1'b1;
    if (hold_streams) present_at_release();

    // what the coming rising edge sees
    e_rst       = 1'b1;
    e_smp_valid = tx_smp_valid;
    e_smp_ready = tx_smp_ready;
    e_tx_valid  = tx_tone_valid;
    e_tx_ready  = tx_tone_ready;
    e_rx_valid  = rx_tone_valid;
    e_rx_ready  = rx_tone_ready;
    e_err_valid = dec_err_valid;
    e_err_ready = dec_err_ready;
    e_out_valid = out_tone_valid;
    e_out_ready = out_tone_ready;
    e_out_word  = {out_tone_kind, out_tone_line, out_tone_index, out_tone_data};
  endtask

  // ==========================================================================
  // Stream presentation
  // ==========================================================================
  function automatic int stream_done(input int stream);
    case (stream)
      StreamSamples:  return smp_ptr;
      StreamTransmit: return tx_ptr;
      default:        return rx_ptr;
    endcase
  endfunction

  // every gate on this stream position must be open; a pause counts from the
  // first cycle the stream stands at the position
  function automatic bit gates_open(input int stream, input int position);
    bit open;
    open = 1'b1;
    for (int g = 0; g < gate_count; g++) begin
      if (gate_stream[g] != stream || gate_position[g] != position) continue;
      if (gate_condition[g] == ConditionPause) begin
        if (gate_started[g] < 0) gate_started[g] = cycle;
        if (cycle - gate_started[g] < gate_amount[g]) open = 1'b0;
      end else if (stream_done(gate_condition[g]) < gate_amount[g]) begin
        open = 1'b0;
      end
    end
    return open;
  endfunction

  function automatic bit smp_may_go(input int b);
    if (b >= smp_count) return 1'b0;
    return gates_open(StreamSamples, b);
  endfunction

  function automatic bit tx_may_go(input int q);
    if (q >= tx_count) return 1'b0;
    return gates_open(StreamTransmit, q);
  endfunction

  function automatic bit rx_may_go(input int j);
    if (j >= rx_count) return 1'b0;
    return gates_open(StreamReceive, j);
  endfunction

  function automatic bit input_stream_busy();
    return tx_smp_valid || tx_tone_valid || rx_tone_valid;
  endfunction

  function automatic bit errors_busy();
    return pending_errors() != 0 || dec_err_valid || swap_held;
  endfunction

  task automatic report_state(input string reason);
    fail($sformatf("%s (samples %0d/%0d, tx %0d/%0d, rx %0d/%0d, out %0d/%0d, reads %0d/%0d, errors waiting %0d)",
                   reason, smp_ptr, smp_count, tx_ptr, tx_count, rx_ptr, rx_count, out_ptr,
                   out_count, reads_ptr, reads_count, pending_errors()));
    if (out_ptr < out_count)
      $display("next expected output %0d: %s", out_ptr, word_text(out_mem[out_ptr][45:0]));
    if (tx_ptr < tx_count)
      $display("next transmit-tone beat %0d: %s", tx_ptr, word_text(tx_mem[tx_ptr][45:0]));
    if (rx_ptr < rx_count)
      $display("next received-tone beat %0d: line %0d index %0d", rx_ptr, rx_mem[rx_ptr][43:41],
               rx_mem[rx_ptr][40:32]);
  endtask

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  bit event_fired [MaxEvents];

  task automatic apply_events();
    int code;
    int argument;
    int position;
    for (int e = 0; e < event_count; e++) begin
      if (event_fired[e]) continue;
      code = int'(events_mem[e][63:60]);
      argument = int'(events_mem[e][59:32]);
      position = int'(events_mem[e][31:0]);
      if (code == 1 || code == 2) begin
        if (!rst_n) continue;
        if ((code == 1 && smp_ptr == position) || (code == 2 && tx_ptr == position)) begin
          if (argument < 4) fail($sformatf("events.hex: reset of %0d cycles is below the minimum", argument));
          event_fired[e] = 1'b1;
          $display("reset event %0d at cycle %0d (samples %0d, tx %0d) for %0d cycles", e, cycle, smp_ptr, tx_ptr, argument);
          start_reset(argument);
        end
      end else if (code == 3) begin
        if (tx_ptr >= position && !quiesce && !quiet_window) begin
          event_fired[e] = 1'b1;
          quiesce = 1'b1;
          quiet_length = argument;
          for (int k = e + 1; k < event_count; k++) begin
            if (!event_fired[k] && events_mem[k][63:60] == 4'd4) begin
              if (quiet_length == 0) quiet_length = int'(events_mem[k][59:32]);
              event_fired[k] = 1'b1;
              break;
            end
          end
          if (quiet_length == 0) quiet_length = QuietDefault;
        end
      end else if (code == 7) begin
        if (!rst_n || tx_ptr != position) continue;
        start_access_reset(e);
      end else if (code == 8) begin
        continue;
      end else if (code == 9) begin
        if (out_ptr >= position) begin
          event_fired[e] = 1'b1;
          if (cycle + argument > out_held_until) out_held_until = cycle + argument;
        end
      end else if (code == 10) begin
        if (!rst_n || tx_ptr < position) continue;
        event_fired[e] = 1'b1;
        event_fired[e + 1] = 1'b1;
        schedule_error(cycle + 1, events_mem[e + 1][31:0], events_mem[e + 1][43:41], events_mem[e + 1][40:32],
                       cycle, 1'b0, 1'b1);
      end else if (code == 4 || code == 5) begin
        event_fired[e] = 1'b1;
      end else if (code == 6) begin
        if (mark_due[e] < 0 && out_ptr >= position) mark_due[e] = cycle + int'(events_mem[e][57:32]);
        if (mark_due[e] >= 0 && cycle >= mark_due[e]) begin
          event_fired[e] = 1'b1;
          take_mark(int'(events_mem[e][59:58]));
        end
      end else begin
        fail($sformatf("events.hex: unknown event %0d", code));
        event_fired[e] = 1'b1;
      end
    end
  endtask

  // Marks never hold the end of the streams, and finish_case checks them.
  function automatic bit events_done();
    if (cycle < out_held_until) return 1'b0;
    for (int e = 0; e < event_count; e++)
      if (!event_fired[e] && events_mem[e][63:60] != 4'd6) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string mark_figure(input int window);
    case (window)
      MarkLoadStart: return "load_start_ns";
      MarkLoadEnd:   return "load_end_ns";
      MarkIdleStart: return "idle_start_ns";
      default:       return "idle_end_ns";
    endcase
  endfunction

  task automatic take_mark(input int window);
    if (mark_seen[window]) begin
      fail($sformatf("events.hex: %s marked twice", mark_figure(window)));
      return;
    end
    mark_seen[window] = 1'b1;
    mark_cycle[window] = cycle;
    mark_lines[window] = line_end_count;
    $display("FIGURE %s %0d", mark_figure(window), longint'($realtime));
    if (window == MarkIdleStart) idle_window = 1'b1;
    if (window == MarkIdleEnd) idle_window = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // One cycle, run at the falling edge
  // --------------------------------------------------------------------------
  // Inputs are driven and outputs sampled half a cycle from the rising edge,
  // so the block's muxed and gated clocks never race the bench.
  task automatic step();
    bit smp_fire;
    bit tx_fire;
    bit rx_fire;
    bit err_fire;
    bit out_fire;
    bit now_smp_ready;
    bit now_tx_ready;
    bit now_rx_ready;
    bit now_err_ready;
    bit now_out_valid;
    logic [45:0] now_out_word;
    int since;
    int pick;
    int k;
    int latency;

    cycle++;

    // transfers at the rising edge just past
    smp_fire = e_rst && e_smp_valid && e_smp_ready;
    tx_fire  = e_rst && e_tx_valid && e_tx_ready;
    rx_fire  = e_rst && e_rx_valid && e_rx_ready;
    err_fire = e_rst && e_err_valid && e_err_ready;
    out_fire = e_rst && e_out_valid && e_out_ready;

    now_smp_ready = tx_smp_ready;
    now_tx_ready  = tx_tone_ready;
    now_rx_ready  = rx_tone_ready;
    now_err_ready = dec_err_ready;
    now_out_valid = out_tone_valid;
    now_out_word  = {out_tone_kind, out_tone_line, out_tone_index, out_tone_data};

    // reset and sweep: every ready and valid low, then every ready high on
    // exactly the ReadyRise-th rising edge after rst_n rises
    since = cycle - released_at;
    if (!e_rst) begin
      if (now_smp_ready || now_tx_ready || now_rx_ready || now_err_ready || now_out_valid)
        fail($sformatf("ready or valid high while rst_n low (smp %b tx %b rx %b err %b out %b)",
                       now_smp_ready, now_tx_ready, now_rx_ready, now_err_ready, now_out_valid));
    end else if (sweep_checks && since >= 1 && since < ReadyRise) begin
      if (now_smp_ready || now_tx_ready || now_rx_ready || now_err_ready || now_out_valid)
        fail($sformatf("ready or valid high %0d cycles after reset release, before cycle %0d (smp %b tx %b rx %b err %b out %b)",
                       since, ReadyRise, now_smp_ready, now_tx_ready, now_rx_ready, now_err_ready, now_out_valid));
    end
    if (e_rst && sweep_checks && since == ReadyRise
        && !(now_smp_ready && now_tx_ready && now_rx_ready && now_err_ready))
      fail($sformatf("ready not risen exactly %0d cycles after reset release (smp %b tx %b rx %b err %b)",
                     ReadyRise, now_smp_ready, now_tx_ready, now_rx_ready, now_err_ready));
    if (check_err_ready && e_rst && sweep_checks && since > ReadyRise && !now_err_ready)
      fail("dec_err_ready low with one error per cancelled tone");
    if (access_check && e_rst && since == ReadyRise + 1) begin
      if (!(smp_fire && tx_fire && rx_fire && err_fire))
        fail($sformatf("beats held through the reset not taken on the first edge with ready high (smp %b tx %b rx %b err %b)",
                       smp_fire, tx_fire, rx_fire, err_fire));
      access_check = 1'b0;
    end

    // output held until taken
    if (e_rst && e_out_valid && !e_out_ready) begin
      if (!now_out_valid)
        fail($sformatf("out_tone_valid dropped before the transfer of %s", word_text(e_out_word)));
      else if (now_out_word != e_out_word)
        fail($sformatf("output changed while waiting: %s became %s", word_text(e_out_word),
                       word_text(now_out_word)));
    end
    if (e_rst && !e_out_ready) last_ready_low = cycle;

    // take the transfers
    if (smp_fire) smp_ptr++;
    if (tx_fire) begin
      if (cycle - last_tx_fire < 2)
        fail("transmit-tone beats taken in consecutive cycles");
      last_tx_fire = cycle;
      if (phase == PhaseCounters) counter_ptr++;
      else tx_ptr++;
    end
    if (rx_fire) begin
      rxlog_beat[rxlog_count] = rx_ptr;
      rxlog_time[rxlog_count] = cycle;
      rxlog_count++;
      rx_ptr++;
    end
    if (err_fire) begin
      if (err_slot >= 0 && pend_used[err_slot]) begin
        if (pend_exact[err_slot] && cycle != pend_time[err_slot])
          fail($sformatf("bench: error for line %0d index %0d went at +%0d, not +%0d (dec_err_ready low)",
                         pend_line[err_slot], pend_index[err_slot], cycle - pend_tone[err_slot],
                         pend_time[err_slot] - pend_tone[err_slot]));
        else if (!pend_late[err_slot] && cycle - pend_tone[err_slot] > RoundTrip)
          fail($sformatf("bench: error for line %0d index %0d went %0d cycles after its tone (dec_err_ready low)",
                         pend_line[err_slot], pend_index[err_slot], cycle - pend_tone[err_slot]));
        pend_used[err_slot] = 1'b0;
      end
      err_slot = -1;
    end
    if (cycle <= trace_until) begin
      if (smp_fire)
        $display("trace %0d smp %0d last %b line %0d", cycle, smp_ptr - 1, smp_mem[smp_ptr - 1][67],
                 smp_mem[smp_ptr - 1][66:64]);
      if (tx_fire && phase != PhaseCounters)
        $display("trace %0d tx %0d %s", cycle, tx_ptr - 1, word_text(tx_mem[tx_ptr - 1][45:0]));
      if (rx_fire)
        $display("trace %0d rx %0d line %0d index %0d", cycle, rx_ptr - 1, rx_mem[rx_ptr - 1][43:41],
                 rx_mem[rx_ptr - 1][40:32]);
      if (err_fire) $display("trace %0d err", cycle);
      if (out_fire) $display("trace %0d out %s", cycle, word_text(e_out_word));
    end
    if (out_fire) check_output(e_out_word);
    if (smp_fire || tx_fire || rx_fire || err_fire || out_fire) last_progress = cycle;

    // a new output word: received tone to cancelled tone latency
    if (e_rst && now_out_valid && (!e_out_valid || out_fire) && now_out_word[45:44] <= 2'd1) begin
      k = rx_seen_ptr;
      if (k < rxlog_count) begin
        rx_seen_ptr++;
        latency = cycle - rxlog_time[k];
        if (now_out_word[45:44] == 2'd0 && last_ready_low < rxlog_time[k]) begin
          if (latency > max_latency) max_latency = latency;
          if (latency > LatencyLimit)
            fail($sformatf("cancelled tone line %0d index %0d valid %0d cycles after its received tone",
                           now_out_word[43:41], now_out_word[40:32], latency));
        end
      end
    end

    // events, quiet window and end of run
    apply_events();

    if (quiesce && !quiet_window) begin
      if (!tx_tone_valid && !rx_tone_valid && !errors_busy() && rx_out_ptr == rxlog_count
          && cycle - last_progress >= 64) begin
        quiet_window = 1'b1;
        quiet_end_at = cycle + quiet_length;
        if (test_name == "workload") $display("FIGURE quiet_start_ns %0d", longint'($realtime));
      end
    end else if (quiet_window && cycle >= quiet_end_at) begin
      quiet_window = 1'b0;
      quiesce = 1'b0;
      last_progress = cycle;
      if (test_name == "workload") $display("FIGURE quiet_end_ns %0d", longint'($realtime));
    end

    case (phase)
      PhaseRun: begin
        if (rst_n && smp_ptr == smp_count && tx_ptr == tx_count && rx_ptr == rx_count
            && !input_stream_busy() && !errors_busy() && events_done() && !quiesce && !quiet_window) begin
          phase = PhaseSettle;
          phase_timer = cycle;
        end
      end
      PhaseSettle: begin
        if (cycle - phase_timer >= 200) begin
          if (out_ptr != out_count || reads_ptr != reads_count || rx_out_ptr != rxlog_count) begin
            report_state("outputs missing at the end of the streams");
            finish_run();
          end
          phase = PhaseCounters;
          phase_timer = cycle;
        end
      end
      PhaseCounters: begin
        if (counter_out_ptr >= CounterCount) begin
          phase = PhaseFinal;
          phase_timer = cycle;
        end
      end
      default: begin
        if (cycle - phase_timer >= 100) finish_case();
      end
    endcase

    if (cycle - last_progress > 20000 && !quiet_window && !finished) begin
      report_state("watchdog: no transfer for 20000 cycles");
      finish_run();
    end
    if (cycle > cycle_limit && !finished) begin
      report_state($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end

    // drive the inputs for the next rising edge
    if (!rst_n && cycle >= reset_release_at) begin
      rst_n = 1'b1;
      released_at = cycle;
      sweep_checks = 1'b1;
    end

    if (!(tx_smp_valid && !smp_fire)) begin
      tx_smp_valid = 1'b0;
      if (smp_gap > 0) begin
        smp_gap--;
      end else if (smp_may_go(smp_ptr) && !quiesce && !quiet_window && phase == PhaseRun
                   && !(hold_streams && !rst_n)) begin
        if (stall_draw()) begin
          smp_gap = int'(next_random() % StallGapMax);
        end else begin
          tx_smp_valid = 1'b1;
          tx_smp_last  = smp_mem[smp_ptr][67];
          tx_smp_line  = smp_mem[smp_ptr][66:64];
          tx_smp_data  = smp_mem[smp_ptr][63:0];
        end
      end
    end

    if (!(tx_tone_valid && !tx_fire)) begin
      tx_tone_valid = 1'b0;
      if (phase == PhaseCounters) begin
        if (counter_ptr < CounterCount) begin
          tx_tone_valid = 1'b1;
          tx_tone_kind  = 2'd3;
          tx_tone_line  = 3'd0;
          tx_tone_index = 9'(16 + counter_ptr);
          tx_tone_data  = 32'd0;
        end
      end else if (tx_gap > 0) begin
        tx_gap--;
      end else if (tx_may_go(tx_ptr) && !quiesce && !quiet_window && !(hold_streams && !rst_n)) begin
        if (stall_draw()) begin
          tx_gap = int'(next_random() % StallGapMax);
        end else begin
          tx_tone_valid = 1'b1;
          tx_tone_kind  = tx_mem[tx_ptr][45:44];
          tx_tone_line  = tx_mem[tx_ptr][43:41];
          tx_tone_index = tx_mem[tx_ptr][40:32];
          tx_tone_data  = tx_mem[tx_ptr][31:0];
        end
      end
    end

    if (!(rx_tone_valid && !rx_fire)) begin
      rx_tone_valid = 1'b0;
      if (rx_gap > 0) begin
        rx_gap--;
      end else if (rx_may_go(rx_ptr) && !quiet_window && phase == PhaseRun && !(hold_streams && !rst_n)) begin
        if (stall_draw()) begin
          rx_gap = int'(next_random() % StallGapMax);
        end else begin
          rx_tone_valid = 1'b1;
          rx_tone_line  = rx_mem[rx_ptr][43:41];
          rx_tone_index = rx_mem[rx_ptr][40:32];
          rx_tone_data  = rx_mem[rx_ptr][31:0];
        end
      end
    end

    if (rst_n && !(dec_err_valid && !err_fire)) begin
      dec_err_valid = 1'b0;
      pick = -1;
      for (int i = 0; i < MaxPending; i++) begin
        if (!pend_used[i] || pend_time[i] > cycle + 1) continue;
        if (pick < 0 || (pend_exact[i] && !pend_exact[pick])
            || (pend_exact[i] == pend_exact[pick] && (pend_time[i] < pend_time[pick]
                || (pend_time[i] == pend_time[pick] && pend_seq[i] < pend_seq[pick]))))
          pick = i;
      end
      if (pick >= 0) begin
        err_slot = pick;
        dec_err_valid = 1'b1;
        dec_err_data  = pend_data[pick];
        dec_err_line  = pend_line[pick];
        dec_err_index = pend_index[pick];
      end
    end
    if (hold_streams && rst_n) present_at_release();

    // An output hold of events.hex comes first. The stall run's own
    // back-pressure mixes single-cycle drops with bursts long enough to fill
    // the output buffer, and stays well clear of the pass time-out.
    if (cycle < out_held_until) begin
      out_tone_ready = 1'b0;
    end else if (test_name != "stalls") begin
      out_tone_ready = 1'b1;
    end else if (out_hold > 0) begin
      out_tone_ready = 1'b0;
      out_hold--;
    end else if (next_random()[5:0] == 6'd0) begin
      out_tone_ready = 1'b0;
      out_hold = OutBurstMin - 1 + int'(next_random() % (OutBurstMax - OutBurstMin + 1));
    end else begin
      out_tone_ready = next_random()[2:0] != 3'd0;
    end

    // what the coming rising edge sees
    e_rst       = rst_n;
    e_smp_valid = tx_smp_valid;
    e_smp_ready = now_smp_ready;
    e_tx_valid  = tx_tone_valid;
    e_tx_ready  = now_tx_ready;
    e_rx_valid  = rx_tone_valid;
    e_rx_ready  = now_rx_ready;
    e_err_valid = dec_err_valid;
    e_err_ready = now_err_ready;
    e_out_valid = now_out_valid;
    e_out_ready = out_tone_ready;
    e_out_word  = now_out_word;
  endtask

  // --------------------------------------------------------------------------
  // End of a case
  // --------------------------------------------------------------------------
  task automatic finish_case();
    int lines;
    int symbol_cycles;
    if (out_ptr != out_count || reads_ptr != reads_count)
      report_state("outputs missing at the end of the run");
    for (int e = 0; e < event_count; e++)
      if (events_mem[e][63:60] == 4'd6 && !event_fired[e])
        fail($sformatf("events.hex: %s never reached", mark_figure(int'(events_mem[e][59:58]))));
    if (test_name == "workload") begin
      lines = mark_lines[MarkLoadEnd] - mark_lines[MarkLoadStart];
      if (!mark_seen[MarkLoadStart] || !mark_seen[MarkLoadEnd] || lines < 1) begin
        fail("workload: no load window of whole lines, symbol_cycles cannot be measured");
      end else begin
        symbol_cycles = (mark_cycle[MarkLoadEnd] - mark_cycle[MarkLoadStart]) * 8 / lines;
        $display("FIGURE symbol_cycles %0d", symbol_cycles);
      end
      if (!mark_seen[MarkIdleStart] || !mark_seen[MarkIdleEnd])
        fail("workload: no idle window marked");
      if (max_latency < 0) fail("workload: no cancelled tone latency measured");
      else $display("FIGURE rx_latency_cycles %0d", max_latency);
    end
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Scan shift phase
  // --------------------------------------------------------------------------
  // The RTL has no chains yet and the netlist shifts whatever its flops held,
  // so the outputs are judged only once zeros have been shifted through.
  task automatic scan_phase();
    int length;
    in_scan = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    scan_clock_on = 1'b1;
    length = int'(ScanCycles * 20.0 / period_ns);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      if (i >= length * 3 / 4 && out_tone_valid)
        fail("out_tone_valid high in scan shift");
    end
    scan_clock_on = 1'b0;
    #1 rst_n = 1'b0;
    repeat (2) @(negedge clk);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    in_scan = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin : main
    rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    scan_clock_on = 1'b0;
    tx_smp_valid = 1'b0;
    tx_smp_data = 64'd0;
    tx_smp_line = 3'd0;
    tx_smp_last = 1'b0;
    tx_tone_valid = 1'b0;
    tx_tone_data = 32'd0;
    tx_tone_line = 3'd0;
    tx_tone_index = 9'd0;
    tx_tone_kind = 2'd0;
    rx_tone_valid = 1'b0;
    rx_tone_data = 32'd0;
    rx_tone_line = 3'd0;
    rx_tone_index = 9'd0;
    dec_err_valid = 1'b0;
    dec_err_data = 32'd0;
    dec_err_line = 3'd0;
    dec_err_index = 9'd0;
    out_tone_ready = 1'b1;

    cycle = 0;
    error_count = 0;
    first_error = "";
    finished = 1'b0;
    smp_ptr = 0;
    tx_ptr = 0;
    rx_ptr = 0;
    out_ptr = 0;
    reads_ptr = 0;
    released_at = -100000;
    sweep_checks = 1'b0;
    in_scan = 1'b0;
    hold_streams = 1'b0;
    access_check = 1'b0;
    shift_request = 1'b0;
    shift_length = 0;
    release_error = 1'b0;
    release_error_data = 32'd0;
    release_error_line = 3'd0;
    release_error_index = 9'd0;
    power_on_access = 1'b0;
    foreach (pend_used[i]) pend_used[i] = 1'b0;
    foreach (event_fired[i]) event_fired[i] = 1'b0;
    pend_next_seq = 0;
    err_slot = -1;
    last_normal_time = 0;
    swap_held = 1'b0;
    swap_data = 32'd0;
    swap_line = 3'd0;
    swap_index = 9'd0;
    swap_tone_time = 0;
    rxlog_count = 0;
    rx_seen_ptr = 0;
    rx_out_ptr = 0;
    last_ready_low = -1;
    max_latency = -1;
    last_tx_fire = -10;
    quiesce = 1'b0;
    quiet_window = 1'b0;
    quiet_end_at = 0;
    quiet_length = 0;
    phase = PhaseRun;
    counter_ptr = 0;
    counter_out_ptr = 0;
    phase_timer = 0;
    last_progress = 0;
    line_end_count = 0;
    foreach (mark_due[i]) mark_due[i] = -1;
    foreach (mark_seen[i]) mark_seen[i] = 1'b0;
    foreach (mark_cycle[i]) mark_cycle[i] = 0;
    foreach (mark_lines[i]) mark_lines[i] = 0;
    idle_window = 1'b0;
    smp_gap = 0;
    tx_gap = 0;
    rx_gap = 0;
    out_hold = 0;
    out_held_until = 0;
    e_rst = 1'b0;
    e_smp_valid = 1'b0;
    e_smp_ready = 1'b0;
    e_tx_valid = 1'b0;
    e_tx_ready = 1'b0;
    e_rx_valid = 1'b0;
    e_rx_ready = 1'b0;
    e_err_valid = 1'b0;
    e_err_ready = 1'b0;
    e_out_valid = 1'b0;
    e_out_ready = 1'b0;
    e_out_word = 46'd0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.8125;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_until)) trace_until = 0;
    if (!$value$plusargs("mismatches=%d", report_limit)) report_limit = MaxReported;
    if (!$value$plusargs("err_delay=%d", normal_delay))
      normal_delay = test_name == "roundtrip" ? RoundTrip : 4;
    prng = 32'h9E37_79B9 ^ 32'(seed);
    if (prng == 32'd0) prng = 32'h1;
    check_err_ready = 1'b1;
    $display("bench: test %s, cases %s, seed %0d, period %0.4f ns", test_name, case_dir, seed, period_ns);

    load_case();
    for (int j = 0; j < rx_count; j++)
      if (!(dec_mem[j][35:32] == 4'd0 || dec_mem[j][35:32] == 4'd4 || dec_mem[j][35:32] == 4'd6))
        check_err_ready = 1'b0;
    cycle_limit = 400000 + 8 * (smp_count + 4 * tx_count + 2 * rx_count);
    $display("bench: %0d sample beats, %0d tx beats, %0d rx beats, %0d outputs, %0d reads, %0d events, %0d gates",
             smp_count, tx_count, rx_count, out_count, reads_count, event_count, gate_count);

    // Every run starts in scan_mode, so that rst_n falls after time zero and
    // reaches the block's reset net through the synchronizer's bypass. From a
    // random start the synchronizer's second stage may already be 0, and the
    // reset net would then never fall in simulation, which leaves the flops
    // behind closed clock gates at their start values. scan_mode falls 1 ns
    // later, unless the run shifts first.
    power_on_access = event_count > 0 && events_mem[0][63:60] == 4'd7 && events_mem[0][32 + AccessPowerOn];
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #1 rst_n = 1'b0;
    if (test_name != "scan" && !(power_on_access && events_mem[0][32 + AccessShift])) begin
      #1;
      scan_mode = 1'b0;
      scan_en   = 1'b0;
    end
    if (test_name == "scan") scan_phase();
    reset_release_at = cycle + (test_name == "reset" ? 4 : PowerOnLength);
    if (power_on_access) begin
      start_access_reset(0);
      if (shift_request) begin
        shift_request = 1'b0;
        shift_reset(shift_length);
      end
    end
    forever begin
      @(negedge clk);
      step();
      if (shift_request) begin
        shift_request = 1'b0;
        shift_reset(shift_length);
      end
    end
  end
  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.8125;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #10;
      if (scan_clock_on) scan_clk = ~scan_clk;
    end
  end

endmodule
