// ============================================================================
// scan_shift_tb.sv  shift-mode flush of the stitched scan chains
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  Chains      = 16;
  localparam real ShiftPeriod = 20.0;
  localparam real CorePeriod  = 7.8125;
  // random bits compared behind the longest chain
  localparam int  Margin      = 256;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        tx_smp_ready;
  logic        tx_tone_ready;
  logic        rx_tone_ready;
  logic        dec_err_ready;
  logic        out_tone_valid;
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
    .tx_smp_valid   (1'b0),
    .tx_smp_ready   (tx_smp_ready),
    .tx_smp_data    (64'd0),
    .tx_smp_line    (3'd0),
    .tx_smp_last    (1'b0),
    .tx_tone_valid  (1'b0),
    .tx_tone_ready  (tx_tone_ready),
    .tx_tone_data   (32'd0),
    .tx_tone_line   (3'd0),
    .tx_tone_index  (9'd0),
    .tx_tone_kind   (2'd0),
    .rx_tone_valid  (1'b0),
    .rx_tone_ready  (rx_tone_ready),
    .rx_tone_data   (32'd0),
    .rx_tone_line   (3'd0),
    .rx_tone_index  (9'd0),
    .dec_err_valid  (1'b0),
    .dec_err_ready  (dec_err_ready),
    .dec_err_data   (32'd0),
    .dec_err_line   (3'd0),
    .dec_err_index  (9'd0),
    .out_tone_valid (out_tone_valid),
    .out_tone_ready (1'b0),
    .out_tone_data  (out_tone_data),
    .out_tone_line  (out_tone_line),
    .out_tone_index (out_tone_index),
    .out_tone_kind  (out_tone_kind)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock keeps running, so a clock mux that fails to select
  // scan_clk shows up as a broken shift.
  always #(CorePeriod / 2.0) clk = ~clk;

  bit shift_clock_on = 1'b0;
  always #(ShiftPeriod / 2.0) if (shift_clock_on) scan_clk = ~scan_clk;

  // ==========================================================================
  // Flush
  // ==========================================================================

  int scan_flops;
  int cycles;
  int base_length;
  logic [15:0] sent     [];
  logic [15:0] received [];

  // Length of one chain: the single delay at which every later output bit
  // equals the bit sent that many cycles before; 0 if there is none.
  function automatic int chain_delay(int chain, int cycles);
    int found = 0;
    for (int delay = 1; delay <= cycles - Margin / 2; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles && match; t++)
        if (received[t][chain] !== sent[t - delay][chain]) match = 1'b0;
      if (match) begin
        if (found != 0) return -1;
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    int total;
    int misses;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < Chains) begin
      $display("SCAN FAIL no +scan_flops count given");
      $fatal(1, "no scan flop count");
    end
    base_length = scan_flops / Chains;
    cycles = base_length + 1 + Margin;
    sent = new[cycles];
    received = new[cycles];
    for (int t = 0; t < cycles; t++) sent[t] = 16'($urandom);

    // shift mode entered under reset, then reset released and held; rst_n
    // falls after time 0, so that the asynchronous reset sees an edge
    rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 16'd0;
    #1 rst_n = 1'b0;
    #(4 * ShiftPeriod);
    rst_n = 1'b1;
    #(2 * ShiftPeriod);

    // Each bit is set at a falling edge, after the output of the cycle
    // before has been read, and is taken at the next rising edge.
    shift_clock_on = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      received[t] = scan_out;
      scan_in = sent[t];
    end
    shift_clock_on = 1'b0;

    total = 0;
    misses = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      automatic int length = chain_delay(chain, cycles);
      if (length <= 0) begin
        $display("SCAN chain %2d: pattern never reaches scan_out[%0d]", chain, chain);
        misses++;
      end else if (length != base_length && length != base_length + 1) begin
        $display("SCAN chain %2d: length %0d, expected %0d or %0d", chain, length,
                 base_length, base_length + 1);
        misses++;
      end else begin
        $display("SCAN chain %2d: length %0d", chain, length);
      end
      if (length > 0) total += length;
    end
    if (total != scan_flops) begin
      $display("SCAN flops in chains %0d differ from the %0d in the netlist", total, scan_flops);
      misses++;
    end else begin
      $display("SCAN flops in chains %0d, every flop of the netlist", total);
    end

    if (misses == 0) $display("SCAN PASS %0d chains, %0d cycles shifted", Chains, cycles);
    else $display("SCAN FAIL %0d misses", misses);
    $finish;
  end

  // watchdog
  initial begin
    #(1ms);
    $display("SCAN FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
