// ============================================================================
// reset_x_tb.sv  control outputs known from reset on, four states
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CorePeriod  = 7.8125;
  localparam real ShiftPeriod = 20.0;
  localparam int  ResetCycles = 4;
  // ready outputs rise at most this many cycles after release
  localparam int  SweepBound  = 520;
  localparam int  AfterSweep  = 64;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n;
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
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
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
    .out_tone_ready (1'b1),
    .out_tone_data  (out_tone_data),
    .out_tone_line  (out_tone_line),
    .out_tone_index (out_tone_index),
    .out_tone_kind  (out_tone_kind)
  );

  always #(CorePeriod / 2.0) clk = ~clk;
  always #(ShiftPeriod / 2.0) scan_clk = ~scan_clk;

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  typedef enum int {Reset, Sweep, Idle} phase_t;

  string phase_names [3] = '{"reset", "sweep", "after the sweep"};
  int    unknown_cycles [string][3];
  int    first_unknown  [string][3];
  phase_t phase;
  bit    checking = 1'b0;

  task automatic look(string name, logic [15:0] value, int cycle);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = '{0, 0, 0};
        first_unknown[name] = '{-1, -1, -1};
      end
      if (unknown_cycles[name][phase] == 0) first_unknown[name][phase] = cycle;
      unknown_cycles[name][phase]++;
    end
  endtask

  int cycle;
  initial cycle = 0;
  always @(posedge clk) begin
    #(CorePeriod / 4.0);
    if (checking) begin
      look("tx_smp_ready",   16'(tx_smp_ready),   cycle);
      look("tx_tone_ready",  16'(tx_tone_ready),  cycle);
      look("rx_tone_ready",  16'(rx_tone_ready),  cycle);
      look("dec_err_ready",  16'(dec_err_ready),  cycle);
      look("out_tone_valid", 16'(out_tone_valid), cycle);
      look("out_tone_kind",  16'(out_tone_kind),  cycle);
      for (int bit_index = 0; bit_index < 16; bit_index++)
        look($sformatf("scan_out[%0d]", bit_index), 16'(scan_out[bit_index]), cycle);
    end
    cycle++;
  end

  // ==========================================================================
  // Reset from X
  // ==========================================================================

  initial begin
    automatic int misses = 0;

    // Reset falls 1 ns after time 0, ahead of the first clock edge, so that
    // no edge meets an unknown rst_n and the asynchronous reset sees a
    // falling edge. The design's assertions stay disabled until release.
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    phase = Reset;
    repeat (ResetCycles) @(posedge clk);
    checking = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    phase = Sweep;
    repeat (SweepBound) @(posedge clk);
    phase = Idle;
    repeat (AfterSweep) @(posedge clk);
    #(CorePeriod / 2.0);
    checking = 1'b0;

    foreach (unknown_cycles[name]) begin
      for (int index = 0; index < 3; index++) begin
        if (unknown_cycles[name][index] != 0) begin
          $display("RESETX %s unknown in %0d cycles %s, first at cycle %0d", name,
                   unknown_cycles[name][index], phase_names[index], first_unknown[name][index]);
          misses++;
        end
      end
    end
    if (misses == 0)
      $display("RESETX PASS control outputs known from reset cycle %0d to %0d cycles after release",
               ResetCycles, SweepBound + AfterSweep);
    else
      $display("RESETX FAIL %0d unknown outputs by phase", misses);
    $finish;
  end

endmodule
