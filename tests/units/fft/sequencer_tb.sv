// ============================================================================
// sequencer_tb.sv  zero-line hand-off of the sequencer with the FFT
// ============================================================================
`timescale 1ns / 1ps

module sequencer_tb;

  localparam int LINES       = 6;
  localparam int PASS_LENGTH = 40;
  localparam int TIMEOUT     = 4000;

  // zero flag of each line, first line first
  localparam logic [LINES-1:0] ZERO_LINES = 6'b011010;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic       line_start;
  logic [2:0] line_start_line;
  logic       load_done;
  logic       load_zero;
  logic       head_free;
  logic       work_free;
  logic       fft_start;
  logic       fft_busy;
  logic       fft_head_busy;
  logic       pass_start;
  logic [2:0] pass_start_line;
  logic [3:0] pass_start_step;
  logic       pass_start_freeze;
  logic [2:0] pass_start_kernel_freeze;
  logic       pass_start_zero;
  logic       pass_active;
  logic [7:0] lines_waiting;
  logic       next_line_waiting;
  logic [2:0] kernel_freeze_value;

  ektara_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .claim_valid       (1'b0),
    .claim_line        (3'd0),
    .line_start        (line_start),
    .line_start_line   (line_start_line),
    .step_value        (4'd8),
    .freeze_value      (8'd0),
    .kernel_freeze_value (kernel_freeze_value),
    .load_done         (load_done),
    .load_zero         (load_zero),
    .body_waiting      (1'b0),
    .head_free         (head_free),
    .work_free         (work_free),
    .fft_start         (fft_start),
    .fft_busy          (fft_busy),
    .fft_head_busy     (fft_head_busy),
    .pass_start        (pass_start),
    .pass_start_line   (pass_start_line),
    .pass_start_step   (pass_start_step),
    .pass_start_freeze (pass_start_freeze),
    .pass_start_kernel_freeze (pass_start_kernel_freeze),
    .pass_start_zero   (pass_start_zero),
    .pass_active       (pass_active),
    .lines_waiting     (lines_waiting),
    .next_line_waiting (next_line_waiting)
  );

  // --------------------------------------------------------------------------
  // FFT behind a root gate, with its memories
  // --------------------------------------------------------------------------
  logic             clock_enable;
  logic             gate_open;
  logic             fft_clk;
  logic             head_rd_en;
  logic [8:0]       head_rd_addr;
  logic [31:0]      head_rd_data;
  logic [1:0]       work_rd_en;
  logic [1:0][8:0]  work_rd_addr;
  logic [1:0][31:0] work_rd_data;
  logic [1:0]       work_wr_en;
  logic [1:0][8:0]  work_wr_addr;
  logic [1:0][31:0] work_wr_data;

  always_latch begin
    if (!clk) begin
      gate_open = clock_enable;
    end
  end

  assign fft_clk = clk & gate_open;

  ektara_fft u_fft (
    .clk          (fft_clk),
    .rst_n        (rst_n),
    .clock_enable (clock_enable),
    .start        (fft_start),
    .busy         (fft_busy),
    .head_busy    (fft_head_busy),
    .head_rd_en   (head_rd_en),
    .head_rd_addr (head_rd_addr),
    .head_rd_data (head_rd_data),
    .work_rd_en   (work_rd_en),
    .work_rd_addr (work_rd_addr),
    .work_rd_data (work_rd_data),
    .work_wr_en   (work_wr_en),
    .work_wr_addr (work_wr_addr),
    .work_wr_data (work_wr_data)
  );

  ektara_sram_dual u_head (
    .clk           (clk),
    .scan_mode     (1'b0),
    .read_enable   (head_rd_en),
    .read_address  (head_rd_addr),
    .read_data     (head_rd_data),
    .write_enable  (1'b0),
    .write_address (9'd0),
    .write_data    (32'd0)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_work
    ektara_sram_dual u_work (
      .clk           (clk),
      .scan_mode     (1'b0),
      .read_enable   (work_rd_en[bank]),
      .read_address  (work_rd_addr[bank]),
      .read_data     (work_rd_data[bank]),
      .write_enable  (work_wr_en[bank]),
      .write_address (work_wr_addr[bank]),
      .write_data    (work_wr_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Measurements
  // --------------------------------------------------------------------------
  int cycle;
  int failures;
  int fft_starts;
  int load_cycle;
  int current_line;
  int enable_in_zero_line;
  int pass_delay [LINES];
  int head_delay [LINES];
  logic [2:0] line_mask [LINES];
  bit kernel_masks;
  logic head_seen;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (fft_start) begin
      fft_starts <= fft_starts + 1;
    end
    if (current_line >= 0 && ZERO_LINES[current_line] && clock_enable) begin
      enable_in_zero_line <= enable_in_zero_line + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Lines
  // --------------------------------------------------------------------------
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    cycle               = 0;
    failures            = 0;
    fft_starts          = 0;
    current_line        = -1;
    enable_in_zero_line = 0;
    line_start          = 1'b0;
    line_start_line     = 3'd0;
    load_done           = 1'b0;
    load_zero           = 1'b0;
    pass_active         = 1'b0;
    kernel_masks        = $test$plusargs("kernel_masks");
    kernel_freeze_value = 3'd0;
    repeat (4) step();
    rst_n = 1'b1;
    repeat (3) step();

    for (int line = 0; line < LINES; line++) begin
      int waited;

      // the line's front end starts and loads while the memory is free
      waited = 0;
      while (!work_free || !head_free) begin
        step();
        waited++;
        if (waited > TIMEOUT) begin
          $display("FAIL line %0d: working memory never freed", line);
          $fatal(1, "sequencer bench stopped");
        end
      end
      // With +kernel_masks each line takes a mask of its own at its start,
      // and the mask written just after must not reach it.
      line_mask[line]     = kernel_masks ? 3'(line + 1) : 3'd0;
      kernel_freeze_value = line_mask[line];
      line_start          = 1'b1;
      line_start_line     = 3'(line);
      step();
      line_start = 1'b0;
      if (kernel_masks) begin
        kernel_freeze_value = ~line_mask[line];
      end
      repeat (5) step();

      current_line = line;
      load_done    = 1'b1;
      load_zero    = ZERO_LINES[line];
      load_cycle   = cycle;
      step();
      load_done = 1'b0;
      load_zero = 1'b0;

      // FFT, or the count that stands in for it
      waited    = 0;
      head_seen = 1'b0;
      while (!pass_start) begin
        if (!head_seen && head_free) begin
          head_delay[line] = cycle - load_cycle;
          head_seen        = 1'b1;
        end
        step();
        waited++;
        if (waited > TIMEOUT) begin
          $display("FAIL line %0d: no pass start", line);
          $fatal(1, "sequencer bench stopped");
        end
      end
      pass_delay[line] = cycle - load_cycle;
      if (pass_start_zero !== ZERO_LINES[line] || pass_start_line !== 3'(line)) begin
        $display("FAIL line %0d: pass_start_zero %0d line %0d", line, pass_start_zero, pass_start_line);
        failures++;
      end
      if (pass_start_kernel_freeze !== line_mask[line]) begin
        $display("FAIL line %0d: pass_start_kernel_freeze %b, mask at line start %b", line,
                 pass_start_kernel_freeze, line_mask[line]);
        failures++;
      end
      current_line = -1;

      // tone pass
      pass_active = 1'b1;
      repeat (PASS_LENGTH) step();
      pass_active = 1'b0;
      step();
    end

    repeat (5) step();

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    for (int line = 0; line < LINES; line++) begin
      $display("line %0d zero %0d: load_done to pass_start %0d cycles, to head_free %0d",
               line, ZERO_LINES[line], pass_delay[line], head_delay[line]);
      if (pass_delay[line] != pass_delay[0] || head_delay[line] != head_delay[0]) begin
        $display("FAIL line %0d: timing differs from line 0", line);
        failures++;
      end
    end
    if (fft_starts != LINES - $countones(ZERO_LINES)) begin
      $display("FAIL %0d FFT starts for %0d lines that are not zero", fft_starts,
               LINES - $countones(ZERO_LINES));
      failures++;
    end
    if (enable_in_zero_line != 0) begin
      $display("FAIL FFT clock enabled in %0d cycles of zero lines", enable_in_zero_line);
      failures++;
    end
    if (failures != 0) begin
      $display("sequencer bench: %0d failed checks", failures);
      $fatal(1, "sequencer bench failed");
    end
    if (kernel_masks) begin
      $display("kernel masks: one a line, changed after its start");
    end else begin
      $display("kernel masks: 0");
    end
    $display("sequencer bench: %0d lines, 0 failed checks", LINES);
    $finish;
  end

endmodule
