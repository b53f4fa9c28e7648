// ============================================================================
// ektara_kernel_engine.sv  kernel engine, configuration and tone ports
// ============================================================================
module ektara_kernel_engine #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic [2:0]       slice_clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  output logic [2:0]       slice_clock_enable,
  input  logic             enable,
  input  logic             sweep_active,
  input  logic [8:0]       sweep_address,

  input  logic             tx_tone_valid,
  output logic             tx_tone_ready,
  input  logic [31:0]      tx_tone_data,
  input  logic [2:0]       tx_tone_line,
  input  logic [8:0]       tx_tone_index,
  input  logic [1:0]       tx_tone_kind,
  input  logic             rx_tone_valid,
  output logic             rx_tone_ready,
  input  logic [31:0]      rx_tone_data,
  input  logic [2:0]       rx_tone_line,
  input  logic [8:0]       rx_tone_index,
  input  logic             dec_err_valid,
  output logic             dec_err_ready,
  input  logic [31:0]      dec_err_data,
  input  logic [2:0]       dec_err_line,
  input  logic [8:0]       dec_err_index,
  output logic             out_tone_valid,
  input  logic             out_tone_ready,
  output logic [31:0]      out_tone_data,
  output logic [2:0]       out_tone_line,
  output logic [8:0]       out_tone_index,
  output logic [1:0]       out_tone_kind,

  output logic [1:0]       work_rd_en,
  output logic [1:0][8:0]  work_rd_addr,
  input  logic [1:0][31:0] work_rd_data,

  input  logic             pass_start,
  input  logic [2:0]       pass_start_line,
  input  logic [3:0]       pass_start_step,
  input  logic             pass_start_freeze,
  input  logic [2:0]       pass_start_kernel_freeze,
  input  logic             pass_start_zero,
  output logic             pass_active,
  input  logic [7:0]       lines_waiting,
  input  logic             next_line_waiting,

  output logic [3:0]       step_value,
  output logic [14:0]      clip_value,
  output logic [7:0]       freeze_value,
  output logic [2:0]       kernel_freeze_value,
  input  logic             framing_fault,
  input  logic             sample_dropped
);

  // ==========================================================================
  // Port registers and output buffer
  // ==========================================================================
  logic        tx_full;
  logic        tx_fresh;
  logic [31:0] tx_data;
  logic [2:0]  tx_line;
  logic [8:0]  tx_index;
  logic [1:0]  tx_kind;
  logic        tx_consume;
  logic        rx_full;
  logic        rx_fresh;
  logic [31:0] rx_data;
  logic [2:0]  rx_line;
  logic [8:0]  rx_index;
  logic        rx_consume;
  logic        rx_admit;
  logic        rx_admit_foreign;
  logic        rx_foreign_taken;
  logic        rx_held;
  logic [2:0]  rx_held_line;
  logic [8:0]  rx_held_index;
  logic        error_valid;
  logic [31:0] error_data;
  logic [2:0]  error_line;
  logic [8:0]  error_index;
  logic        out_reserve;
  logic        out_room;
  logic        push_valid;
  logic [1:0]  push_kind;
  logic [2:0]  push_line;
  logic [8:0]  push_index;
  logic [31:0] push_data;
  logic        push_has_entry;
  logic [3:0]  push_tag;
  logic        transferred;
  logic [3:0]  transferred_tag;

  ektara_tone_ports u_ports (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .enable           (enable),
    .tx_tone_valid    (tx_tone_valid),
    .tx_tone_ready    (tx_tone_ready),
    .tx_tone_data     (tx_tone_data),
    .tx_tone_line     (tx_tone_line),
    .tx_tone_index    (tx_tone_index),
    .tx_tone_kind     (tx_tone_kind),
    .tx_full          (tx_full),
    .tx_fresh         (tx_fresh),
    .tx_data          (tx_data),
    .tx_line          (tx_line),
    .tx_index         (tx_index),
    .tx_kind          (tx_kind),
    .tx_consume       (tx_consume),
    .rx_tone_valid    (rx_tone_valid),
    .rx_tone_ready    (rx_tone_ready),
    .rx_tone_data     (rx_tone_data),
    .rx_tone_line     (rx_tone_line),
    .rx_tone_index    (rx_tone_index),
    .rx_full          (rx_full),
    .rx_fresh         (rx_fresh),
    .rx_data          (rx_data),
    .rx_line          (rx_line),
    .rx_index         (rx_index),
    .rx_consume       (rx_consume),
    .rx_admit         (rx_admit),
    .rx_admit_foreign (rx_admit_foreign),
    .rx_foreign_taken (rx_foreign_taken),
    .rx_held          (rx_held),
    .rx_held_line     (rx_held_line),
    .rx_held_index    (rx_held_index),
    .dec_err_valid    (dec_err_valid),
    .dec_err_ready    (dec_err_ready),
    .dec_err_data     (dec_err_data),
    .dec_err_line     (dec_err_line),
    .dec_err_index    (dec_err_index),
    .error_valid      (error_valid),
    .error_data       (error_data),
    .error_line       (error_line),
    .error_index      (error_index),
    .out_reserve      (out_reserve),
    .out_room         (out_room),
    .push_valid       (push_valid),
    .push_kind        (push_kind),
    .push_line        (push_line),
    .push_index       (push_index),
    .push_data        (push_data),
    .push_has_entry   (push_has_entry),
    .push_tag         (push_tag),
    .out_tone_valid   (out_tone_valid),
    .out_tone_ready   (out_tone_ready),
    .out_tone_data    (out_tone_data),
    .out_tone_line    (out_tone_line),
    .out_tone_index   (out_tone_index),
    .out_tone_kind    (out_tone_kind),
    .transferred      (transferred),
    .transferred_tag  (transferred_tag)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [4:0]       window_occupancy;
  logic [3:0]       window_tail_tag;
  logic             window_allocate;
  logic [2:0]       allocate_line;
  logic [8:0]       allocate_index;
  logic [3:0]       allocate_step;
  logic             allocate_freeze;
  logic [2:0]       allocate_kernel_freeze;
  logic             rx_head_valid;
  logic [3:0]       rx_head_tag;
  logic [8:0]       rx_head_index;
  logic             rx_head_ready;
  logic [33:0]      rx_head_residue;
  logic             rx_awaiting;
  logic [8:0]       rx_oldest_index;
  logic [8:0]       rx_newest_index;
  logic             rx_retire;
  logic             rx_cancel;
  logic             pass_discard;
  logic             residue_write;
  logic [3:0]       residue_tag;
  logic             late_load;
  logic             late_pass;
  logic             update_ready;
  logic [3:0]       update_tag;
  logic [2:0]       update_line;
  logic [8:0]       update_index;
  logic [3:0]       update_step;
  logic [2:0]       update_zero;
  logic [2:0]       pending_nonzero;
  logic [31:0]      update_error;
  logic [15:0]      update_pending;
  logic [15:0]      update_pending_next;
  logic [15:0]      update_allow;
  logic             update_issue;
  logic [2:0]       slice_update_issue;
  logic [3:0]       update_shift_step;
  logic [2:0]       slice_update_write;
  logic [1:0]       update_pair;
  logic             update_half;
  logic [8:0]       update_address;
  logic             split_capture;
  logic             split_bank_first;
  logic             split_bank_second;
  logic [2:0]       slice_read_request;
  logic [1:0]       slice_read_pair;
  logic [8:0]       slice_read_address;
  logic [1:0]       slice_select_pair;
  logic             slice_read_half;
  logic             slice_readback_load;
  logic [2:0][31:0] slice_readback_value;
  logic [2:0]       slice_fetch_load;
  logic [2:0][3:0]  fetch_tag;
  logic             linear_load;
  logic [3:0]       linear_tag;
  logic             zero_write;
  logic [3:0]       zero_tag;
  logic [2:0]       zero_value;
  logic [2:0]       slice_basis_zero;
  logic             cancel_load;
  logic             cancel_inject;
  logic [33:0]      residue;
  logic [31:0]      early_cancelled;
  logic [31:0]      late_cancelled;
  logic             config_write;
  logic [8:0]       config_address;
  logic [31:0]      config_data;
  logic [15:0]      config_read_data;
  logic             tone_passed;
  logic             tone_dropped;
  logic             pass_ended;
  logic             line_done;

  ektara_tone_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_mode           (scan_mode),
    .enable              (enable),
    .sweep_active        (sweep_active),
    .tx_full             (tx_full),
    .tx_fresh            (tx_fresh),
    .tx_kind             (tx_kind),
    .tx_line             (tx_line),
    .tx_index            (tx_index),
    .tx_data             (tx_data),
    .tx_consume          (tx_consume),
    .rx_full             (rx_full),
    .rx_fresh            (rx_fresh),
    .rx_line             (rx_line),
    .rx_index            (rx_index),
    .rx_consume          (rx_consume),
    .rx_offer_valid      (rx_tone_valid),
    .rx_offer_line       (rx_tone_line),
    .rx_offer_index      (rx_tone_index),
    .rx_admit            (rx_admit),
    .rx_admit_foreign    (rx_admit_foreign),
    .rx_foreign_taken (rx_foreign_taken),
    .rx_held             (rx_held),
    .rx_held_line        (rx_held_line),
    .rx_held_index       (rx_held_index),
    .out_room            (out_room),
    .out_reserve         (out_reserve),
    .push_valid          (push_valid),
    .push_kind           (push_kind),
    .push_line           (push_line),
    .push_index          (push_index),
    .push_data           (push_data),
    .push_has_entry      (push_has_entry),
    .push_tag            (push_tag),
    .pass_start          (pass_start),
    .pass_start_line     (pass_start_line),
    .pass_start_step     (pass_start_step),
    .pass_start_freeze   (pass_start_freeze),
    .pass_start_kernel_freeze (pass_start_kernel_freeze),
    .pass_start_zero     (pass_start_zero),
    .pass_active         (pass_active),
    .lines_waiting       (lines_waiting),
    .next_line_waiting   (next_line_waiting),
    .window_occupancy    (window_occupancy),
    .window_tail_tag     (window_tail_tag),
    .window_allocate     (window_allocate),
    .allocate_line       (allocate_line),
    .allocate_index      (allocate_index),
    .allocate_step       (allocate_step),
    .allocate_freeze     (allocate_freeze),
    .allocate_kernel_freeze (allocate_kernel_freeze),
    .rx_head_valid       (rx_head_valid),
    .rx_head_tag         (rx_head_tag),
    .rx_head_index       (rx_head_index),
    .rx_head_ready       (rx_head_ready),
    .rx_awaiting         (rx_awaiting),
    .rx_oldest_index     (rx_oldest_index),
    .rx_newest_index     (rx_newest_index),
    .rx_retire           (rx_retire),
    .rx_cancel           (rx_cancel),
    .pass_discard        (pass_discard),
    .residue_write       (residue_write),
    .residue_tag         (residue_tag),
    .late_load           (late_load),
    .late_pass           (late_pass),
    .update_ready        (update_ready),
    .update_tag          (update_tag),
    .update_line         (update_line),
    .update_index        (update_index),
    .update_step         (update_step),
    .update_zero         (update_zero),
    .pending_nonzero     (pending_nonzero),
    .update_pending      (update_pending),
    .update_pending_next (update_pending_next),
    .update_allow        (update_allow),
    .update_issue        (update_issue),
    .slice_update_issue  (slice_update_issue),
    .update_shift_step   (update_shift_step),
    .slice_update_write  (slice_update_write),
    .update_pair         (update_pair),
    .update_half         (update_half),
    .update_address      (update_address),
    .work_rd_en          (work_rd_en),
    .work_rd_addr        (work_rd_addr),
    .split_capture       (split_capture),
    .split_bank_first    (split_bank_first),
    .split_bank_second   (split_bank_second),
    .slice_read_request  (slice_read_request),
    .slice_read_pair     (slice_read_pair),
    .slice_read_address  (slice_read_address),
    .slice_select_pair   (slice_select_pair),
    .slice_read_half     (slice_read_half),
    .slice_readback_load (slice_readback_load),
    .slice_readback_value(slice_readback_value),
    .slice_fetch_load    (slice_fetch_load),
    .fetch_tag           (fetch_tag),
    .linear_load         (linear_load),
    .linear_tag          (linear_tag),
    .zero_write          (zero_write),
    .zero_tag            (zero_tag),
    .zero_value          (zero_value),
    .slice_basis_zero    (slice_basis_zero),
    .slice_clock_enable  (slice_clock_enable),
    .cancel_load         (cancel_load),
    .cancel_inject       (cancel_inject),
    .early_cancelled     (early_cancelled),
    .late_cancelled      (late_cancelled),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_data         (config_data),
    .config_read_data    (config_read_data),
    .tone_passed         (tone_passed),
    .tone_dropped        (tone_dropped),
    .pass_ended          (pass_ended),
    .line_done           (line_done)
  );

  // ==========================================================================
  // Error window
  // ==========================================================================
  logic        error_matched;
  logic        error_frozen;
  logic        error_unmatched;
  logic [15:0] entries_skipped;
  logic [15:0] entries_expired;
  logic [4:0]  tones_unanswered;

  ektara_error_window u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_mode           (scan_mode),
    .allocate            (window_allocate),
    .allocate_line       (allocate_line),
    .allocate_index      (allocate_index),
    .allocate_step       (allocate_step),
    .allocate_freeze     (allocate_freeze),
    .allocate_kernel_freeze (allocate_kernel_freeze),
    .tail_tag            (window_tail_tag),
    .occupancy           (window_occupancy),
    .rx_head_valid       (rx_head_valid),
    .rx_head_tag         (rx_head_tag),
    .rx_head_index       (rx_head_index),
    .rx_head_ready       (rx_head_ready),
    .rx_head_residue     (rx_head_residue),
    .rx_awaiting         (rx_awaiting),
    .rx_oldest_index     (rx_oldest_index),
    .rx_newest_index     (rx_newest_index),
    .rx_retire           (rx_retire),
    .rx_cancel           (rx_cancel),
    .discard             (pass_discard),
    .residue_write       (residue_write),
    .residue_tag         (residue_tag),
    .residue             (residue),
    .zero_write          (zero_write),
    .zero_tag            (zero_tag),
    .zero_value          (zero_value),
    .transferred         (transferred),
    .transferred_tag     (transferred_tag),
    .error_valid         (error_valid),
    .error_line          (error_line),
    .error_index         (error_index),
    .error_data          (error_data),
    .update_allow        (update_allow),
    .update_issue        (update_issue),
    .update_ready        (update_ready),
    .update_tag          (update_tag),
    .update_pending      (update_pending),
    .update_pending_next (update_pending_next),
    .update_error        (update_error),
    .update_line         (update_line),
    .update_index        (update_index),
    .update_step         (update_step),
    .update_zero         (update_zero),
    .pending_nonzero     (pending_nonzero),
    .error_matched       (error_matched),
    .error_frozen        (error_frozen),
    .error_unmatched     (error_unmatched),
    .entries_skipped     (entries_skipped),
    .entries_expired     (entries_expired),
    .tones_unanswered    (tones_unanswered)
  );

  // ==========================================================================
  // Bases and cancellation
  // ==========================================================================
  logic [31:0] basis_third;
  logic [31:0] basis_fifth;

  ektara_basis_split u_basis_split (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .capture_first (split_capture),
    .bank_first    (split_bank_first),
    .bank_second   (split_bank_second),
    .work_rd_data  (work_rd_data),
    .basis_third   (basis_third),
    .basis_fifth   (basis_fifth)
  );

  logic [2:0][32:0] cancel_real;
  logic [2:0][32:0] cancel_imag;

  ektara_ke_cancel u_cancel (
    .clk            (clk),
    .scan_mode      (scan_mode),
    .load           (cancel_load),
    .linear_real    (cancel_real[0]),
    .linear_imag    (cancel_imag[0]),
    .third_real     (cancel_real[1]),
    .third_imag     (cancel_imag[1]),
    .fifth_real     (cancel_real[2]),
    .fifth_imag     (cancel_imag[2]),
    .inject         (cancel_inject),
    .received       (rx_data),
    .residue        (residue),
    .cancelled      (early_cancelled),
    .late_load      (late_load),
    .late_pass      (late_pass),
    .late_received  (rx_data),
    .late_residue   (rx_head_residue),
    .late_cancelled (late_cancelled)
  );

  // ==========================================================================
  // Kernel slices
  // ==========================================================================
  // The linear basis is stored when its tone is taken, the others when the
  // basis split forms them.
  ektara_kernel_slice #(
    .STORED_BASIS (1'b1)
  ) u_slice_1 (
    .clk             (slice_clk[0]),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .read_request    (slice_read_request[0]),
    .read_pair       (slice_read_pair),
    .read_half       (slice_read_half),
    .read_address    (slice_read_address),
    .select_pair     (slice_select_pair),
    .readback_load   (slice_readback_load),
    .readback_value  (slice_readback_value[0]),
    .basis_load      (linear_load),
    .basis_tag       (linear_tag),
    .basis_value     (tx_data),
    .fetch_load      (slice_fetch_load[0]),
    .fetch_tag       (fetch_tag[0]),
    .fetch_basis     (32'd0),
    .cancel_real     (cancel_real[0]),
    .cancel_imag     (cancel_imag[0]),
    .basis_zero      (slice_basis_zero[0]),
    .update_issue    (slice_update_issue[0]),
    .update_tag      (update_tag),
    .update_error    (update_error),
    .update_step     (update_shift_step),
    .update_write    (slice_update_write[0]),
    .update_pair     (update_pair),
    .update_half     (update_half),
    .update_address  (update_address)
  );

  ektara_kernel_slice u_slice_3 (
    .clk             (slice_clk[1]),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .read_request    (slice_read_request[1]),
    .read_pair       (slice_read_pair),
    .read_half       (slice_read_half),
    .read_address    (slice_read_address),
    .select_pair     (slice_select_pair),
    .readback_load   (slice_readback_load),
    .readback_value  (slice_readback_value[1]),
    .basis_load      (slice_fetch_load[1]),
    .basis_tag       (fetch_tag[1]),
    .basis_value     (basis_third),
    .fetch_load      (slice_fetch_load[1]),
    .fetch_tag       (fetch_tag[1]),
    .fetch_basis     (basis_third),
    .cancel_real     (cancel_real[1]),
    .cancel_imag     (cancel_imag[1]),
    .basis_zero      (slice_basis_zero[1]),
    .update_issue    (slice_update_issue[1]),
    .update_tag      (update_tag),
    .update_error    (update_error),
    .update_step     (update_shift_step),
    .update_write    (slice_update_write[1]),
    .update_pair     (update_pair),
    .update_half     (update_half),
    .update_address  (update_address)
  );

  ektara_kernel_slice u_slice_5 (
    .clk             (slice_clk[2]),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .read_request    (slice_read_request[2]),
    .read_pair       (slice_read_pair),
    .read_half       (slice_read_half),
    .read_address    (slice_read_address),
    .select_pair     (slice_select_pair),
    .readback_load   (slice_readback_load),
    .readback_value  (slice_readback_value[2]),
    .basis_load      (slice_fetch_load[2]),
    .basis_tag       (fetch_tag[2]),
    .basis_value     (basis_fifth),
    .fetch_load      (slice_fetch_load[2]),
    .fetch_tag       (fetch_tag[2]),
    .fetch_basis     (basis_fifth),
    .cancel_real     (cancel_real[2]),
    .cancel_imag     (cancel_imag[2]),
    .basis_zero      (slice_basis_zero[2]),
    .update_issue    (slice_update_issue[2]),
    .update_tag      (update_tag),
    .update_error    (update_error),
    .update_step     (update_shift_step),
    .update_write    (slice_update_write[2]),
    .update_pair     (update_pair),
    .update_half     (update_half),
    .update_address  (update_address)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  ektara_config #(
    .LANES (LANES)
  ) u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .write_enable     (config_write),
    .write_address    (config_address),
    .write_data       (config_data),
    .read_address     (config_address),
    .read_data        (config_read_data),
    .error_matched    (error_matched),
    .error_frozen     (error_frozen),
    .error_unmatched  (error_unmatched),
    .entries_skipped  (entries_skipped),
    .entries_expired  (entries_expired),
    .tones_unanswered (tones_unanswered),
    .tone_passed      (tone_passed),
    .tone_dropped     (tone_dropped),
    .pass_ended       (pass_ended),
    .line_done        (line_done),
    .framing_fault    (framing_fault),
    .sample_dropped   (sample_dropped),
    .step_value       (step_value),
    .clip_value       (clip_value),
    .freeze_value     (freeze_value),
    .kernel_freeze_value (kernel_freeze_value)
  );

endmodule
