// ============================================================================
// kernel_bench.sv  kernel engine with working memory and slice clock gates
// ============================================================================
module kernel_bench (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        sweep_active,
  input  logic [8:0]  sweep_address,

  input  logic [1:0]  load_enable,
  input  logic [8:0]  load_address,
  input  logic [31:0] load_data,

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
  output logic [1:0]  out_tone_kind,

  input  logic        pass_start,
  input  logic [2:0]  pass_start_line,
  input  logic [3:0]  pass_start_step,
  input  logic        pass_start_freeze,
  input  logic [2:0]  pass_start_kernel_freeze,
  input  logic        pass_start_zero,
  output logic        pass_active,
  input  logic [7:0]  lines_waiting,
  input  logic        next_line_waiting,
  input  logic        framing_fault,
  input  logic        sample_dropped,

  output logic [2:0]  slice_clock_enable,
  output logic [1:0]  work_read_enable,
  output logic        slice_macro_request,
  output logic        macro_pin_enable,
  output logic [3:0]  step_value,
  output logic [14:0] clip_value,
  output logic [7:0]  freeze_value,
  output logic [2:0]  kernel_freeze_value
);

  // slice clock gates, latch transparent while the clock is low
  logic [2:0] enable_latched;
  logic [2:0] gated_clk;

  always_latch begin
    if (!clk) begin
      enable_latched = slice_clock_enable | {3{scan_mode}};
    end
  end

  assign gated_clk = {3{clk}} & enable_latched;

  // A slice clock edge may be skipped only when no macro access is pending,
  // otherwise the access would slip to whenever the clock runs again.
  slice_clock_settled : assert property (@(posedge clk) disable iff (!rst_n)
    (enable_latched[0] || u_kernel.u_slice_1.macro_enable == '0)
    && (enable_latched[1] || u_kernel.u_slice_3.macro_enable == '0)
    && (enable_latched[2] || u_kernel.u_slice_5.macro_enable == '0));

  // A closed slice holds a zero product, so it adds nothing to a cancelled tone.
  closed_slice_adds_nothing : assert property (@(posedge clk) disable iff (!rst_n)
    !u_kernel.cancel_load
    || ((enable_latched[0] || u_kernel.cancel_real[0] == '0 && u_kernel.cancel_imag[0] == '0)
        && (enable_latched[1] || u_kernel.cancel_real[1] == '0 && u_kernel.cancel_imag[1] == '0)
        && (enable_latched[2] || u_kernel.cancel_real[2] == '0 && u_kernel.cancel_imag[2] == '0)));

  // A stored residue or error is never read, by the late cancellation or by
  // an update, in the cycle that loads it, so its load may come at either
  // clock edge of that cycle.
  logic [15:0] value_loads;

  assign value_loads = u_kernel.u_window.load_residue | u_kernel.u_window.load_error;

  value_read_apart_from_load : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_kernel.u_sequencer.rx_cancel_late && value_loads[u_kernel.u_window.rx_pointer[3:0]])
    && !(u_kernel.u_sequencer.update_issue && value_loads[u_kernel.u_window.update_tag]));

  // macro enables asked for by the slices and seen at the macro pins
  assign slice_macro_request = u_kernel.u_slice_1.macro_enable != '0 || u_kernel.u_slice_3.macro_enable != '0
                               || u_kernel.u_slice_5.macro_enable != '0;
  assign macro_pin_enable    = u_kernel.u_slice_1.u_coef_0.macro_enable || u_kernel.u_slice_1.u_coef_1.macro_enable
                               || u_kernel.u_slice_1.u_coef_2.macro_enable || u_kernel.u_slice_1.u_coef_3.macro_enable
                               || u_kernel.u_slice_3.u_coef_0.macro_enable || u_kernel.u_slice_3.u_coef_1.macro_enable
                               || u_kernel.u_slice_3.u_coef_2.macro_enable || u_kernel.u_slice_3.u_coef_3.macro_enable
                               || u_kernel.u_slice_5.u_coef_0.macro_enable || u_kernel.u_slice_5.u_coef_1.macro_enable
                               || u_kernel.u_slice_5.u_coef_2.macro_enable || u_kernel.u_slice_5.u_coef_3.macro_enable;

  logic [1:0]       work_rd_en;
  logic [1:0][8:0]  work_rd_addr;
  logic [1:0][31:0] work_rd_data;

  assign work_read_enable = work_rd_en;

  ektara_sram_dual u_work_0 (
    .clk           (clk),
    .scan_mode     (1'b0),
    .read_enable   (work_rd_en[0]),
    .read_address  (work_rd_addr[0]),
    .read_data     (work_rd_data[0]),
    .write_enable  (load_enable[0]),
    .write_address (load_address),
    .write_data    (load_data)
  );

  ektara_sram_dual u_work_1 (
    .clk           (clk),
    .scan_mode     (1'b0),
    .read_enable   (work_rd_en[1]),
    .read_address  (work_rd_addr[1]),
    .read_data     (work_rd_data[1]),
    .write_enable  (load_enable[1]),
    .write_address (load_address),
    .write_data    (load_data)
  );

  ektara_kernel_engine #(
    .LANES (4)
  ) u_kernel (
    .clk                (clk),
    .slice_clk          (gated_clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .slice_clock_enable (slice_clock_enable),
    .enable             (enable),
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
    .work_rd_en         (work_rd_en),
    .work_rd_addr       (work_rd_addr),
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

endmodule
