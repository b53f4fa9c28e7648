// ============================================================================
// ektara_ec.sv  Ektara-EC echo canceller top level
// ============================================================================
module ektara_ec #(
  // 2 lanes come nearest the planned cell count; 4 is the faster build
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        tx_smp_valid,
  output logic        tx_smp_ready,
  input  logic [63:0] tx_smp_data,
  input  logic [2:0]  tx_smp_line,
  input  logic        tx_smp_last,

  input  logic        tx_tone_valid,
  output logic        tx_tone_ready,
  input  logic [31:0] tx_tone_data,
  input  logic [2:0]  tx_tone_line,
  input  logic [8:0]  tx_tone_index,
  input  logic [1:0]  tx_tone_kind,

  input  logic        rx_tone_valid,
  output logic        rx_tone_ready,
  input  logic [31:0] rx_tone_data,
  input  logic [2:0]  rx_tone_line,
  input  logic [8:0]  rx_tone_index,

  input  logic        dec_err_valid,
  output logic        dec_err_ready,
  input  logic [31:0] dec_err_data,
  input  logic [2:0]  dec_err_line,
  input  logic [8:0]  dec_err_index,

  output logic        out_tone_valid,
  input  logic        out_tone_ready,
  output logic [31:0] out_tone_data,
  output logic [2:0]  out_tone_line,
  output logic [8:0]  out_tone_index,
  output logic [1:0]  out_tone_kind
);

  // ==========================================================================
  // Build check
  // ==========================================================================

  if (LANES != 4 && LANES != 2) begin : g_lanes_check
    $fatal(1, "ektara_ec: LANES = %0d is not supported, only 4 or 2: a 4-sample beat and four polyphase branches do not divide among other lane counts without a gearbox", LANES);
  end

  // ==========================================================================
  // Clock, reset and scan
  // ==========================================================================

  logic             root_clk;
  logic             core_rst_n;
  logic [LANES-1:0] lane_clk;
  logic             fft_clk;
  logic [2:0]       slice_clk;
  logic             unused_scan;
  logic             unused_front_end;

  ektara_clock_mux u_clock_mux (
    .func_clk (clk),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (root_clk)
  );

  ektara_reset_sync u_reset_sync (
    .clk         (root_clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  // chains are stitched after placement
  assign scan_out    = 16'd0;
  assign unused_scan = scan_en ^ (^scan_in);

  // ==========================================================================
  // Unit interconnect
  // ==========================================================================

  // sweep
  logic        sweep_active;
  logic [8:0]  sweep_address;
  logic        sweep_tail_wr_en;
  logic [8:0]  sweep_tail_wr_addr;
  logic [31:0] sweep_tail_wr_data;
  logic        units_enable;

  // front end
  logic [LANES-1:0] lane_clock_enable;
  logic [14:0]      clip_value;
  logic             head_free;
  logic             work_free;
  logic             claim_valid;
  logic [2:0]       claim_line;
  logic             line_start;
  logic [2:0]       line_start_line;
  logic             head_done;
  logic             body_waiting;
  logic             body_active;
  logic             load_done;
  logic             load_zero;
  logic             framing_fault;
  logic             sample_dropped;
  logic             fe_tail_rd_en;
  logic [8:0]       fe_tail_rd_addr;
  logic             fe_tail_wr_en;
  logic [8:0]       fe_tail_wr_addr;
  logic [31:0]      fe_tail_wr_data;
  logic [1:0]       fe_work_wr_en;
  logic [1:0][8:0]  fe_work_wr_addr;
  logic [1:0][31:0] fe_work_wr_data;

  // FFT
  logic             fft_clock_enable;
  logic             fft_start;
  logic             fft_busy;
  logic             fft_head_busy;
  logic             fft_head_rd_en;
  logic [8:0]       fft_head_rd_addr;
  logic [1:0]       fft_work_rd_en;
  logic [1:0][8:0]  fft_work_rd_addr;
  logic [1:0]       fft_work_wr_en;
  logic [1:0][8:0]  fft_work_wr_addr;
  logic [1:0][31:0] fft_work_wr_data;

  // kernel engine
  logic [2:0]       slice_clock_enable;
  logic [1:0]       kernel_work_rd_en;
  logic [1:0][8:0]  kernel_work_rd_addr;
  logic             pass_start;
  logic [2:0]       pass_start_line;
  logic [3:0]       pass_start_step;
  logic             pass_start_freeze;
  logic [2:0]       pass_start_kernel_freeze;
  logic             pass_start_zero;
  logic             pass_active;
  logic [7:0]       lines_waiting;
  logic             next_line_waiting;
  logic [3:0]       step_value;
  logic [7:0]       freeze_value;
  logic [2:0]       kernel_freeze_value;

  // shared memories
  logic [1:0]       work_rd_en;
  logic [1:0][8:0]  work_rd_addr;
  logic [1:0][31:0] work_rd_data;
  logic [1:0]       work_wr_en;
  logic [1:0][8:0]  work_wr_addr;
  logic [1:0][31:0] work_wr_data;
  logic             tail_rd_en;
  logic [8:0]       tail_rd_addr;
  logic [31:0]      tail_rd_data;
  logic             tail_wr_en;
  logic [8:0]       tail_wr_addr;
  logic [31:0]      tail_wr_data;

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  ektara_clock_gate u_gate_lane_0 (
    .clk         (root_clk),
    .enable      (lane_clock_enable[0]),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk[0])
  );

  ektara_clock_gate u_gate_lane_1 (
    .clk         (root_clk),
    .enable      (lane_clock_enable[1]),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk[1])
  );

  if (LANES == 4) begin : g_upper_lanes
    ektara_clock_gate u_gate_lane_2 (
      .clk         (root_clk),
      .enable      (lane_clock_enable[2]),
      .test_enable (scan_mode),
      .gated_clk   (lane_clk[2])
    );

    ektara_clock_gate u_gate_lane_3 (
      .clk         (root_clk),
      .enable      (lane_clock_enable[3]),
      .test_enable (scan_mode),
      .gated_clk   (lane_clk[3])
    );
  end

  ektara_clock_gate u_gate_fft (
    .clk         (root_clk),
    .enable      (fft_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (fft_clk)
  );

  ektara_clock_gate u_gate_slice_1 (
    .clk         (root_clk),
    .enable      (slice_clock_enable[0]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[0])
  );

  ektara_clock_gate u_gate_slice_3 (
    .clk         (root_clk),
    .enable      (slice_clock_enable[1]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[1])
  );

  ektara_clock_gate u_gate_slice_5 (
    .clk         (root_clk),
    .enable      (slice_clock_enable[2]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[2])
  );

  // ==========================================================================
  // Sweep and line sequencing
  // ==========================================================================

  ektara_sweep u_sweep (
    .clk          (root_clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .active       (sweep_active),
    .address      (sweep_address),
    .tail_wr_en   (sweep_tail_wr_en),
    .tail_wr_addr (sweep_tail_wr_addr),
    .tail_wr_data (sweep_tail_wr_data),
    .done         (units_enable)
  );

  ektara_sequencer u_sequencer (
    .clk               (root_clk),
    .rst_n             (core_rst_n),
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

  // ==========================================================================
  // Units
  // ==========================================================================

  ektara_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk               (root_clk),
    .lane_clk          (lane_clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .lane_clock_enable (lane_clock_enable),
    .enable            (units_enable),
    .tx_smp_valid      (tx_smp_valid),
    .tx_smp_ready      (tx_smp_ready),
    .tx_smp_data       (tx_smp_data),
    .tx_smp_line       (tx_smp_line),
    .tx_smp_last       (tx_smp_last),
    .clip_value        (clip_value),
    .head_free         (head_free),
    .work_free         (work_free),
    .claim_valid       (claim_valid),
    .claim_line        (claim_line),
    .line_start        (line_start),
    .line_start_line   (line_start_line),
    .head_done         (head_done),
    .body_waiting      (body_waiting),
    .body_active       (body_active),
    .load_done         (load_done),
    .load_zero         (load_zero),
    .framing_fault     (framing_fault),
    .sample_dropped    (sample_dropped),
    .tail_rd_en        (fe_tail_rd_en),
    .tail_rd_addr      (fe_tail_rd_addr),
    .tail_rd_data      (tail_rd_data),
    .tail_wr_en        (fe_tail_wr_en),
    .tail_wr_addr      (fe_tail_wr_addr),
    .tail_wr_data      (fe_tail_wr_data),
    .work_wr_en        (fe_work_wr_en),
    .work_wr_addr      (fe_work_wr_addr),
    .work_wr_data      (fe_work_wr_data)
  );

  // head_done and body_active are not needed for sequencing
  assign unused_front_end = head_done ^ body_active;

  ektara_fft u_fft (
    .clk          (fft_clk),
    .rst_n        (core_rst_n),
    .clock_enable (fft_clock_enable),
    .start        (fft_start),
    .busy         (fft_busy),
    .head_busy    (fft_head_busy),
    .head_rd_en   (fft_head_rd_en),
    .head_rd_addr (fft_head_rd_addr),
    .head_rd_data (tail_rd_data),
    .work_rd_en   (fft_work_rd_en),
    .work_rd_addr (fft_work_rd_addr),
    .work_rd_data (work_rd_data),
    .work_wr_en   (fft_work_wr_en),
    .work_wr_addr (fft_work_wr_addr),
    .work_wr_data (fft_work_wr_data)
  );

  ektara_kernel_engine #(
    .LANES (LANES)
  ) u_kernel (
    .clk                (root_clk),
    .slice_clk          (slice_clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .slice_clock_enable (slice_clock_enable),
    .enable             (units_enable),
    .sweep_active       (sweep_active),
    .sweep_address      (sweep_address),
    .tx_tone_valid      (tx_tone_valid),
    .tx_tone_ready      (tx_tone_ready),
    .tx_tone_data       (tx_tone_data),
    .tx_tone_line       (tx_tone_line),
    .tx_tone_index      (tx_tone_index),
    .tx_tone_kind       (tx_tone_kind),
    .rx_tone_valid      (rx_tone_valid),
    .rx_tone_ready      (rx_tone_ready),
    .rx_tone_data       (rx_tone_data),
    .rx_tone_line       (rx_tone_line),
    .rx_tone_index      (rx_tone_index),
    .dec_err_valid      (dec_err_valid),
    .dec_err_ready      (dec_err_ready),
    .dec_err_data       (dec_err_data),
    .dec_err_line       (dec_err_line),
    .dec_err_index      (dec_err_index),
    .out_tone_valid     (out_tone_valid),
    .out_tone_ready     (out_tone_ready),
    .out_tone_data      (out_tone_data),
    .out_tone_line      (out_tone_line),
    .out_tone_index     (out_tone_index),
    .out_tone_kind      (out_tone_kind),
    .work_rd_en         (kernel_work_rd_en),
    .work_rd_addr       (kernel_work_rd_addr),
    .work_rd_data       (work_rd_data),
    .pass_start         (pass_start),
    .pass_start_line    (pass_start_line),
    .pass_start_step    (pass_start_step),
    .pass_start_freeze  (pass_start_freeze),
    .pass_start_kernel_freeze (pass_start_kernel_freeze),
    .pass_start_zero    (pass_start_zero),
    .pass_active        (pass_active),
    .lines_waiting      (lines_waiting),
    .next_line_waiting  (next_line_waiting),
    .step_value         (step_value),
    .clip_value         (clip_value),
    .freeze_value       (freeze_value),
    .kernel_freeze_value (kernel_freeze_value),
    .framing_fault      (framing_fault),
    .sample_dropped     (sample_dropped)
  );

  // ==========================================================================
  // Shared memory ports
  // ==========================================================================

  // The units take turns on every port, so each port selects the unit that
  // requests and never depends on an idle unit parking its address at zero.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      work_rd_en[bank]   = fft_work_rd_en[bank] | kernel_work_rd_en[bank];
      work_rd_addr[bank] = fft_work_rd_en[bank] ? fft_work_rd_addr[bank] : kernel_work_rd_addr[bank];
      work_wr_en[bank]   = fft_work_wr_en[bank] | fe_work_wr_en[bank];
      work_wr_addr[bank] = fft_work_wr_en[bank] ? fft_work_wr_addr[bank] : fe_work_wr_addr[bank];
      work_wr_data[bank] = fft_work_wr_en[bank] ? fft_work_wr_data[bank] : fe_work_wr_data[bank];
    end
  end

  assign tail_rd_en   = fft_head_rd_en | fe_tail_rd_en;
  assign tail_rd_addr = fft_head_rd_en ? fft_head_rd_addr : fe_tail_rd_addr;
  assign tail_wr_en   = sweep_tail_wr_en | fe_tail_wr_en;
  assign tail_wr_addr = sweep_tail_wr_en ? sweep_tail_wr_addr : fe_tail_wr_addr;
  assign tail_wr_data = sweep_tail_wr_en ? sweep_tail_wr_data : fe_tail_wr_data;

  ektara_sram_dual u_work_0 (
    .clk           (root_clk),
    .scan_mode     (scan_mode),
    .read_enable   (work_rd_en[0]),
    .read_address  (work_rd_addr[0]),
    .read_data     (work_rd_data[0]),
    .write_enable  (work_wr_en[0]),
    .write_address (work_wr_addr[0]),
    .write_data    (work_wr_data[0])
  );

  ektara_sram_dual u_work_1 (
    .clk           (root_clk),
    .scan_mode     (scan_mode),
    .read_enable   (work_rd_en[1]),
    .read_address  (work_rd_addr[1]),
    .read_data     (work_rd_data[1]),
    .write_enable  (work_wr_en[1]),
    .write_address (work_wr_addr[1]),
    .write_data    (work_wr_data[1])
  );

  ektara_sram_dual u_tail (
    .clk           (root_clk),
    .scan_mode     (scan_mode),
    .read_enable   (tail_rd_en),
    .read_address  (tail_rd_addr),
    .read_data     (tail_rd_data),
    .write_enable  (tail_wr_en),
    .write_address (tail_wr_addr),
    .write_data    (tail_wr_data)
  );

endmodule
