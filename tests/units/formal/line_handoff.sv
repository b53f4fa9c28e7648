// ============================================================================
// line_handoff.sv  no line start meets a newer line's pass start
// ============================================================================
// The front end and the line sequencer run together, and every other input is
// free: the FFT's busy flags, the tone pass, the samples, the configuration
// and the reset. The first assertion is the claim. The others hold the two
// state machines together, so that the claim is inductive.
module line_handoff_check (
  input logic       rst_n,
  input logic       pass_start,
  input logic       line_start,
  input logic       load_done,
  input logic [2:0] memory_state,
  input logic       older_valid,
  input logic       newer_valid,
  input logic [2:0] line_state,
  input logic       body_open,
  input logic [9:0] feed_index
);

  // state codes of ektara_sequencer and ektara_front_end
  localparam logic [2:0] MEMORY_IDLE       = 3'd0;
  localparam logic [2:0] MEMORY_FFT_START  = 3'd1;
  localparam logic [2:0] MEMORY_FFT        = 3'd2;
  localparam logic [2:0] MEMORY_PASS_START = 3'd3;
  localparam logic [2:0] MEMORY_PASS       = 3'd4;
  localparam logic [2:0] LINE_IDLE         = 3'd0;
  localparam logic [2:0] LINE_PRIME_WAIT   = 3'd1;
  localparam logic [2:0] LINE_RUN          = 3'd4;
  localparam logic [2:0] LINE_DRAIN        = 3'd5;

  logic memory_loaded;
  logic memory_unloaded;
  logic body_held;

  assign memory_loaded   = memory_state == MEMORY_FFT_START || memory_state == MEMORY_FFT
                           || memory_state == MEMORY_PASS_START;
  assign memory_unloaded = memory_state == MEMORY_IDLE || memory_state == MEMORY_PASS;
  assign body_held       = body_open && (line_state == LINE_RUN || line_state == LINE_DRAIN);

  always_comb begin
    if (rst_n) begin
      // claim
      assert (!(pass_start && newer_valid && line_start));

      // state ranges
      assert (memory_state <= MEMORY_PASS && line_state <= LINE_DRAIN);

      // line start and load done
      assert (!line_start || line_state == LINE_PRIME_WAIT);
      assert (!load_done || (line_state == LINE_IDLE && memory_state == MEMORY_IDLE));

      // body grant
      assert (!(line_state == LINE_RUN && feed_index > 10'd256) || body_open);
      assert (line_state != LINE_DRAIN || body_open);
      assert (!body_open || line_state == LINE_IDLE || line_state == LINE_RUN || line_state == LINE_DRAIN);
      assert (line_state == LINE_IDLE || line_state == LINE_RUN || line_state == LINE_DRAIN
              || feed_index == 10'd0);
      assert (!body_held || memory_state == MEMORY_IDLE);

      // line snapshots
      assert (!newer_valid || older_valid);
      assert (!newer_valid || memory_loaded);
      assert (!newer_valid || (line_state != LINE_IDLE && line_state != LINE_DRAIN));
      assert (!newer_valid || !line_start);
      assert (!(memory_unloaded && older_valid) || (!line_start && (line_state != LINE_IDLE || load_done)));
    end
  end

endmodule

module line_handoff #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             reset_release,
  input  logic [LANES-1:0] lane_clk,
  input  logic             enable,
  input  logic             tx_smp_valid,
  input  logic [63:0]      tx_smp_data,
  input  logic [2:0]       tx_smp_line,
  input  logic             tx_smp_last,
  input  logic [14:0]      clip_value,
  input  logic [31:0]      tail_rd_data,
  input  logic [3:0]       step_value,
  input  logic [7:0]       freeze_value,
  input  logic [2:0]       kernel_freeze_value,
  input  logic             fft_busy,
  input  logic             fft_head_busy,
  input  logic             pass_active
);

  // reset at the first edge, then whenever the input asks for it
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started && reset_release;

  // front end
  logic                  tx_smp_ready;
  logic [LANES-1:0]      lane_clock_enable;
  logic                  head_free;
  logic                  work_free;
  logic                  line_start;
  logic [2:0]            line_start_line;
  logic                  claim_valid;
  logic [2:0]            claim_line;
  logic                  head_done;
  logic                  body_waiting;
  logic                  body_active;
  logic                  load_done;
  logic                  load_zero;
  logic                  framing_fault;
  logic                  sample_dropped;
  logic                  tail_rd_en;
  logic [8:0]            tail_rd_addr;
  logic                  tail_wr_en;
  logic [8:0]            tail_wr_addr;
  logic [31:0]           tail_wr_data;
  logic [1:0]            work_wr_en;
  logic [1:0][8:0]       work_wr_addr;
  logic [1:0][31:0]      work_wr_data;

  ektara_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk               (clk),
    .lane_clk          (lane_clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .lane_clock_enable (lane_clock_enable),
    .enable            (enable),
    .tx_smp_valid      (tx_smp_valid),
    .tx_smp_ready      (tx_smp_ready),
    .tx_smp_data       (tx_smp_data),
    .tx_smp_line       (tx_smp_line),
    .tx_smp_last       (tx_smp_last),
    .clip_value        (clip_value),
    .head_free         (head_free),
    .work_free         (work_free),
    .line_start        (line_start),
    .line_start_line   (line_start_line),
    .claim_valid       (claim_valid),
    .claim_line        (claim_line),
    .head_done         (head_done),
    .body_waiting      (body_waiting),
    .body_active       (body_active),
    .load_done         (load_done),
    .load_zero         (load_zero),
    .framing_fault     (framing_fault),
    .sample_dropped    (sample_dropped),
    .tail_rd_en        (tail_rd_en),
    .tail_rd_addr      (tail_rd_addr),
    .tail_rd_data      (tail_rd_data),
    .tail_wr_en        (tail_wr_en),
    .tail_wr_addr      (tail_wr_addr),
    .tail_wr_data      (tail_wr_data),
    .work_wr_en        (work_wr_en),
    .work_wr_addr      (work_wr_addr),
    .work_wr_data      (work_wr_data)
  );

  // line sequencer
  logic       fft_start;
  logic       pass_start;
  logic [2:0] pass_start_line;
  logic [3:0] pass_start_step;
  logic       pass_start_freeze;
  logic [2:0] pass_start_kernel_freeze;
  logic       pass_start_zero;
  logic [7:0] lines_waiting;
  logic       next_line_waiting;

  ektara_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .claim_valid       (claim_valid),
    .claim_line        (claim_line),
    .line_start        (line_start),
    .line_start_line   (line_start_line),
    .step_value        (step_value),
    .freeze_value      (freeze_value),
    .kernel_freeze_value (kernel_freeze_value),
    .load_done         (load_done),
    .load_zero         (load_zero),
    .body_waiting      (body_waiting),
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

  line_handoff_check u_check (
    .rst_n        (rst_n),
    .pass_start   (pass_start),
    .line_start   (line_start),
    .load_done    (load_done),
    .memory_state (u_sequencer.memory_state),
    .older_valid  (u_sequencer.older_valid),
    .newer_valid  (u_sequencer.newer_valid),
    .line_state   (u_front_end.line_state),
    .body_open    (u_front_end.body_open),
    .feed_index   (u_front_end.feed_index)
  );

endmodule
