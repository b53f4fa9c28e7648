// ============================================================================
// window_value.sv  no window value read in its load cycle
// ============================================================================
// The window runs alone, with its inputs held to the rules of the tone
// sequencer and the tone ports. The first two assertions are the claim, and
// the others make it inductive.
module window_value_check (
  input logic             rst_n,

  // window
  input logic [4:0]       head,
  input logic [4:0]       tail,
  input logic [4:0]       rx_pointer,
  input logic [15:0][2:0] state,
  input logic [15:0]      residue_ready,
  input logic [15:0]      load_residue,
  input logic [15:0]      load_error,
  input logic             update_ready,
  input logic [3:0]       update_tag,
  input logic             update_issue,
  input logic             rx_cancel,
  input logic             rx_head_ready,

  // fetch stages
  input logic [7:0]       stage_valid,
  input logic [7:0][3:0]  stage_tag,
  input logic             stage_consumed
);

  // entry states of ektara_error_window
  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] RX_WAIT  = 3'd1;
  localparam logic [2:0] OUT_WAIT = 3'd2;
  localparam logic [2:0] UPD_WAIT = 3'd4;
  localparam logic [2:0] DONE     = 3'd5;

  logic [4:0] occupancy;
  logic [4:0] received;

  assign occupancy = tail - head;
  assign received  = rx_pointer - head;

  always_comb begin
    if (rst_n) begin
      // The slices take update_error in the cycle an update issues, and the
      // late path takes rx_head_residue in the cycle of a late cancel.
      update_read_apart_from_load : assert (!(update_issue && (load_residue[update_tag] || load_error[update_tag])));
      receive_read_apart_from_load : assert (!(rx_cancel && rx_head_ready
                                               && (load_residue[rx_pointer[3:0]] || load_error[rx_pointer[3:0]])));

      // pointers
      assert (occupancy <= 5'd16);
      assert (received <= occupancy);

      // entries by place in the ring
      for (int slot = 0; slot < 16; slot++) begin
        logic [4:0] offset;
        offset = {1'b0, 4'(slot) - head[3:0]};
        if (offset >= occupancy) begin
          assert (state[slot] == FREE);
        end else if (offset >= received) begin
          assert (state[slot] == RX_WAIT);
        end else begin
          assert (state[slot] >= OUT_WAIT && state[slot] <= DONE);
        end
      end

      // chosen update
      assert (!update_ready || state[update_tag] == UPD_WAIT);

      // A fetch still to write its residue holds the entry allocated in its
      // first stage, which is neither cancelled nor given a residue yet.
      for (int stage = 0; stage < 8; stage++) begin
        logic [3:0] newer;
        newer = '0;
        for (int younger = 0; younger < stage; younger++) begin
          newer = newer + 4'(stage_valid[younger]);
        end
        if (stage_valid[stage] && !(stage == 7 && stage_consumed)) begin
          assert (stage_tag[stage] == tail[3:0] - 4'd1 - newer);
          assert (state[stage_tag[stage]] == FREE || state[stage_tag[stage]] == RX_WAIT
                  || state[stage_tag[stage]] == DONE);
          assert (!residue_ready[stage_tag[stage]]);
        end
      end
    end
  end

endmodule

module window_value (
  input  logic        clk,
  input  logic        reset_release,
  input  logic        scan_mode,
  input  logic        allocate,
  input  logic [2:0]  allocate_line,
  input  logic [8:0]  allocate_index,
  input  logic [3:0]  allocate_step,
  input  logic        allocate_freeze,
  input  logic [2:0]  allocate_kernel_freeze,
  input  logic        rx_retire,
  input  logic        rx_cancel,
  input  logic        discard,
  input  logic [33:0] residue,
  input  logic        zero_write,
  input  logic [3:0]  zero_tag,
  input  logic [2:0]  zero_value,
  input  logic        transferred,
  input  logic [3:0]  transferred_tag,
  input  logic        error_valid,
  input  logic [2:0]  error_line,
  input  logic [8:0]  error_index,
  input  logic [31:0] error_data,
  input  logic [15:0] update_allow,
  input  logic        update_issue
);

  localparam logic [2:0] OUT_WAIT = 3'd2;

  // reset at the first edge, then whenever the input asks for it
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started && reset_release;

  // ==========================================================================
  // Fetch stages
  // ==========================================================================
  // The tone sequencer writes a residue from these stages, with fetch_take
  // as allocate and pass_end as discard.
  logic [7:0]      stage_valid;
  logic [7:0][3:0] stage_tag;
  logic            stage_consumed;
  logic            cancel_early;
  logic            residue_write;
  logic [3:0]      residue_tag;
  logic [3:0]      tail_tag;
  logic            rx_head_valid;
  logic [3:0]      rx_head_tag;
  logic            rx_head_ready;

  assign cancel_early  = rx_cancel && stage_valid[6] && stage_tag[6] == rx_head_tag;
  assign residue_write = stage_valid[7] && !stage_consumed && !discard;
  assign residue_tag   = stage_tag[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      stage_consumed <= 1'b0;
    end else begin
      stage_valid[0] <= allocate;
      for (int stage = 1; stage < 7; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1] && !discard;
      end
      stage_valid[7] <= stage_valid[6] && (!discard || cancel_early);
      stage_consumed <= cancel_early;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      stage_tag[0] <= tail_tag;
    end
    for (int stage = 1; stage < 8; stage++) begin
      stage_tag[stage] <= stage_tag[stage - 1];
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================
  logic [4:0]  occupancy;
  logic        update_ready;
  logic [3:0]  update_tag;

  ektara_error_window u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_mode           (scan_mode),
    .allocate            (allocate),
    .allocate_line       (allocate_line),
    .allocate_index      (allocate_index),
    .allocate_step       (allocate_step),
    .allocate_freeze     (allocate_freeze),
    .allocate_kernel_freeze (allocate_kernel_freeze),
    .tail_tag            (tail_tag),
    .occupancy           (occupancy),
    .rx_head_valid       (rx_head_valid),
    .rx_head_tag         (rx_head_tag),
    .rx_head_index       (),
    .rx_head_ready       (rx_head_ready),
    .rx_head_residue     (),
    .rx_awaiting         (),
    .rx_oldest_index     (),
    .rx_newest_index     (),
    .rx_retire           (rx_retire),
    .rx_cancel           (rx_cancel),
    .discard             (discard),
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
    .update_pending      (),
    .update_pending_next (),
    .update_error        (),
    .update_line         (),
    .update_index        (),
    .update_step         (),
    .update_zero         (),
    .pending_nonzero     (),
    .error_matched       (),
    .error_frozen        (),
    .error_unmatched     (),
    .entries_skipped     (),
    .entries_expired     (),
    .tones_unanswered    ()
  );

  // ==========================================================================
  // Input rules
  // ==========================================================================
  always_comb begin
    if (rst_n) begin
      // fetch_take in the tone sequencer needs window_room and no pass_end
      assume (!allocate || (occupancy < 5'd16 && !discard));

      // rx_behind and rx_equal in the tone sequencer exclude each other
      assume (!(rx_retire && rx_cancel));

      // rx_compare in the tone sequencer needs rx_head_valid
      assume (!(rx_retire || rx_cancel) || rx_head_valid);

      // the tone sequencer cancels late on rx_head_ready, early on early_ready
      assume (!rx_cancel || rx_head_ready || (stage_valid[6] && stage_tag[6] == rx_head_tag));

      // the tone ports' output buffer returns each cancelled tag once
      assume (!transferred || u_window.state[transferred_tag] == OUT_WAIT);

      // update_issue in the tone sequencer needs update_ready
      assume (!update_issue || update_ready);

      // the tone sequencer writes the zero bits of fetch stage 4's entry
      assume (!zero_write || (stage_valid[4] && zero_tag == stage_tag[4]));
    end
  end

  window_value_check u_check (
    .rst_n          (rst_n),
    .head           (u_window.head),
    .tail           (u_window.tail),
    .rx_pointer     (u_window.rx_pointer),
    .state          (u_window.state),
    .residue_ready  (u_window.residue_ready),
    .load_residue   (u_window.load_residue),
    .load_error     (u_window.load_error),
    .update_ready   (update_ready),
    .update_tag     (update_tag),
    .update_issue   (update_issue),
    .rx_cancel      (rx_cancel),
    .rx_head_ready  (rx_head_ready),
    .stage_valid    (stage_valid),
    .stage_tag      (stage_tag),
    .stage_consumed (stage_consumed)
  );

endmodule
