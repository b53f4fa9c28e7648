// ============================================================================
// ektara_tone_sequencer.sv  tone slots, pass state and fault rules
// ============================================================================
module ektara_tone_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             enable,
  input  logic             sweep_active,

  // transmit-tone port register
  input  logic             tx_full,
  input  logic             tx_fresh,
  input  logic [1:0]       tx_kind,
  input  logic [2:0]       tx_line,
  input  logic [8:0]       tx_index,
  input  logic [31:0]      tx_data,
  output logic             tx_consume,

  // received-tone port register
  input  logic             rx_full,
  input  logic             rx_fresh,
  input  logic [2:0]       rx_line,
  input  logic [8:0]       rx_index,
  output logic             rx_consume,
  input  logic             rx_offer_valid,
  input  logic [2:0]       rx_offer_line,
  input  logic [8:0]       rx_offer_index,
  output logic             rx_admit,
  output logic             rx_admit_foreign,
  input  logic             rx_foreign_taken,
  input  logic             rx_held,
  input  logic [2:0]       rx_held_line,
  input  logic [8:0]       rx_held_index,

  // output buffer
  input  logic             out_room,
  output logic             out_reserve,
  output logic             push_valid,
  output logic [1:0]       push_kind,
  output logic [2:0]       push_line,
  output logic [8:0]       push_index,
  output logic [31:0]      push_data,
  output logic             push_has_entry,
  output logic [3:0]       push_tag,

  // pass sequencing
  input  logic             pass_start,
  input  logic [2:0]       pass_start_line,
  input  logic [3:0]       pass_start_step,
  input  logic             pass_start_freeze,
  input  logic [2:0]       pass_start_kernel_freeze,
  input  logic             pass_start_zero,
  output logic             pass_active,
  input  logic [7:0]       lines_waiting,
  input  logic             next_line_waiting,

  // window
  input  logic [4:0]       window_occupancy,
  input  logic [3:0]       window_tail_tag,
  output logic             window_allocate,
  output logic [2:0]       allocate_line,
  output logic [8:0]       allocate_index,
  output logic [3:0]       allocate_step,
  output logic             allocate_freeze,
  output logic [2:0]       allocate_kernel_freeze,
  input  logic             rx_head_valid,
  input  logic [3:0]       rx_head_tag,
  input  logic [8:0]       rx_head_index,
  input  logic             rx_head_ready,
  input  logic             rx_awaiting,
  input  logic [8:0]       rx_oldest_index,
  input  logic [8:0]       rx_newest_index,
  output logic             rx_retire,
  output logic             rx_cancel,
  output logic             pass_discard,
  output logic             residue_write,
  output logic [3:0]       residue_tag,
  output logic             late_load,
  output logic             late_pass,

  // updates
  input  logic             update_ready,
  input  logic [3:0]       update_tag,
  input  logic [2:0]       update_line,
  input  logic [8:0]       update_index,
  input  logic [3:0]       update_step,
  input  logic [2:0]       update_zero,
  input  logic [2:0]       pending_nonzero,
  input  logic [15:0]      update_pending,
  input  logic [15:0]      update_pending_next,
  output logic [15:0]      update_allow,
  output logic             update_issue,
  output logic [2:0]       slice_update_issue,
  output logic [3:0]       update_shift_step,
  output logic [2:0]       slice_update_write,
  output logic [1:0]       update_pair,
  output logic             update_half,
  output logic [8:0]       update_address,

  // working memory
  output logic [1:0]       work_rd_en,
  output logic [1:0][8:0]  work_rd_addr,
  output logic             split_capture,
  output logic             split_bank_first,
  output logic             split_bank_second,

  // slices
  output logic [2:0]       slice_read_request,
  output logic [1:0]       slice_read_pair,
  output logic             slice_read_half,
  output logic [8:0]       slice_read_address,
  output logic [1:0]       slice_select_pair,
  output logic             slice_readback_load,
  input  logic [2:0][31:0] slice_readback_value,
  output logic [2:0]       slice_fetch_load,
  output logic [2:0][3:0]  fetch_tag,
  output logic             linear_load,
  output logic [3:0]       linear_tag,
  output logic             zero_write,
  output logic [3:0]       zero_tag,
  output logic [2:0]       zero_value,
  input  logic [2:0]       slice_basis_zero,
  output logic [2:0]       slice_clock_enable,

  // cancellation
  output logic             cancel_load,
  output logic             cancel_inject,
  input  logic [31:0]      early_cancelled,
  input  logic [31:0]      late_cancelled,

  // configuration
  output logic             config_write,
  output logic [8:0]       config_address,
  output logic [31:0]      config_data,
  input  logic [15:0]      config_read_data,

  // events
  output logic             tone_passed,
  output logic             tone_dropped,
  output logic             pass_ended,
  output logic             line_done
);

  localparam logic [1:0] KIND_TONE       = 2'd0;
  localparam logic [1:0] KIND_WRITE      = 2'd1;
  localparam logic [1:0] KIND_COEFFICIENT = 2'd2;
  localparam logic [1:0] KIND_REGISTER   = 2'd3;
  localparam logic [1:0] OUT_CANCELLED   = 2'd0;
  localparam logic [1:0] OUT_PASSED      = 2'd1;
  localparam logic [6:0] PASS_TIMEOUT    = 7'd64;
  localparam int         FETCH_STAGES    = 8;

  logic [2:0] pass_line;
  logic [3:0] pass_step;
  logic       pass_freeze;
  logic [2:0] pass_kernel_freeze;
  logic       pass_zero;
  logic [2:0] fetch_line;
  logic [3:0] fetch_step;
  logic       fetch_freeze;
  logic [2:0] fetch_kernel_freeze;
  logic       fetch_zero;
  logic       tx_fetch_line;

  // ==========================================================================
  // Slot phase
  // ==========================================================================
  // Fetches and read-backs read the macros in phase A, updates write them in
  // phase B, so each macro sees one read and one write per tone slot.
  // With nothing in flight, a newly arrived beat that needs a slot may start
  // one at once instead of waiting a cycle for phase B. Only a fresh beat, or
  // one that meets the start of its pass, may do so, so a beat that has to
  // wait cannot hold the phase.
  logic phase_register;
  logic phase_b;
  logic phase_a;
  logic engine_idle;
  logic slot_wanted;
  logic realign;

  assign slot_wanted = (tx_fresh || pass_start)
                       && (tx_kind == KIND_COEFFICIENT || tx_kind == KIND_REGISTER || tx_fetch_line);
  assign realign     = engine_idle && slot_wanted && !phase_register;
  assign phase_b     = phase_register || realign;
  assign phase_a     = !phase_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_register <= 1'b0;
    end else begin
      phase_register <= !phase_b;
    end
  end

  // ==========================================================================
  // Pass state
  // ==========================================================================
  logic [6:0] idle_count;
  logic [7:0] in_process;
  logic       pass_end;
  logic       normal_end;
  logic       early_end;
  logic       timeout;
  logic       pass_tone_seen;
  logic       pass_held;

  // A tone waiting for its pass is taken in the cycle of pass_start.
  assign fetch_line    = pass_start ? pass_start_line : pass_line;
  assign fetch_step    = pass_start ? pass_start_step : pass_step;
  assign fetch_freeze  = pass_start ? pass_start_freeze : pass_freeze;
  assign fetch_kernel_freeze = pass_start ? pass_start_kernel_freeze : pass_kernel_freeze;
  assign fetch_zero    = pass_start ? pass_start_zero : pass_zero;
  assign tx_fetch_line = tx_full && tx_kind == KIND_TONE && (pass_active || pass_start)
                         && tx_line == fetch_line;

  always_comb begin
    in_process = lines_waiting;
    if (pass_active) begin
      in_process[pass_line] = 1'b1;
    end
    if (pass_start) begin
      in_process[pass_start_line] = 1'b1;
    end
  end

  // ==========================================================================
  // Transmit-tone beats
  // ==========================================================================
  logic tx_tone;
  logic tx_pass_line;
  logic tx_blocks_pass;
  logic tx_drop;
  logic tx_write;
  logic window_room;
  logic fetch_take;
  logic read_take;
  logic barrier_active;
  logic [15:0] barrier_mask;
  logic barrier_clear;
  logic [3:0] update_stage_valid;
  logic       emit_valid;

  assign tx_tone        = tx_full && tx_kind == KIND_TONE;
  assign tx_pass_line   = (pass_active || pass_start) && tx_line == fetch_line;
  assign tx_blocks_pass = tx_tone && !tx_pass_line && in_process[tx_line];
  // A tone is dropped only in its second cycle in the register, so a line
  // whose first sample beat came a cycle before the tone is seen in process.
  assign tx_drop        = enable && tx_tone && !tx_fresh && !tx_pass_line && !in_process[tx_line];
  assign tx_write       = enable && tx_full && tx_kind == KIND_WRITE;
  assign window_room    = window_occupancy < 5'd16;
  assign fetch_take     = enable && tx_tone && tx_pass_line && phase_b && window_room && !pass_end;

  // A coefficient read waits for the updates of every error matched before
  // it arrived, and holds back later ones until its macro read is done.
  assign barrier_clear = (update_pending & barrier_mask) == '0 && update_stage_valid == '0;
  assign read_take     = enable && tx_full && phase_b && out_room
                         && (tx_kind == KIND_REGISTER
                             || (tx_kind == KIND_COEFFICIENT && barrier_active && barrier_clear));

  assign tx_consume = fetch_take || read_take || tx_drop || tx_write;

  logic barrier_load;
  logic barrier_clk;

  assign barrier_load = tx_fresh && tx_kind == KIND_COEFFICIENT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      barrier_active <= 1'b0;
    end else if (barrier_load) begin
      barrier_active <= 1'b1;
    end else if (read_take) begin
      barrier_active <= 1'b0;
    end
  end

  ektara_clock_gate u_gate_barrier (
    .clk         (clk),
    .enable      (barrier_load),
    .test_enable (scan_mode),
    .gated_clk   (barrier_clk)
  );

  always_ff @(posedge barrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      barrier_mask <= '0;
    end else begin
      barrier_mask <= update_pending_next;
    end
  end

  assign update_allow = barrier_active ? barrier_mask : 16'hFFFF;

  // ==========================================================================
  // Received-tone beats
  // ==========================================================================
  logic rx_pass_line;
  logic rx_blocks_pass;
  logic rx_foreign;
  logic rx_compare;
  logic rx_behind;
  logic held_behind;
  logic rx_ahead;
  logic rx_equal;
  logic consume_slot;
  logic early_ready;
  logic rx_cancel_early;
  logic rx_cancel_late;
  logic rx_pass;
  logic [FETCH_STAGES-1:0]      stage_valid;
  logic [FETCH_STAGES-1:0][3:0] stage_tag;

  assign rx_pass_line   = pass_active && rx_line == pass_line;
  assign rx_blocks_pass = rx_full && !rx_pass_line && !rx_foreign_taken && in_process[rx_line];
  assign rx_foreign     = rx_full && !rx_pass_line && (rx_foreign_taken || !in_process[rx_line]);
  assign rx_compare     = rx_full && rx_pass_line && rx_head_valid;
  assign rx_behind      = rx_compare && rx_head_index < rx_index;
  assign rx_ahead       = rx_compare && rx_head_index > rx_index;
  assign rx_equal       = rx_compare && rx_head_index == rx_index;
  assign consume_slot   = enable && phase_a && out_room;

  // The received tone joins its fetch in the pipeline when it arrives in
  // time, and otherwise takes the stored residue.
  assign early_ready     = stage_valid[6] && stage_tag[6] == rx_head_tag;
  assign rx_cancel_early = rx_equal && early_ready && consume_slot;
  assign rx_cancel_late  = rx_equal && rx_head_ready && consume_slot;
  assign rx_pass         = (rx_ahead || rx_foreign) && consume_slot;
  assign rx_retire       = enable && (rx_behind || held_behind);
  assign rx_cancel       = rx_cancel_early || rx_cancel_late;
  assign rx_consume      = rx_cancel || rx_pass;
  assign out_reserve     = rx_consume || read_take;

  // ==========================================================================
  // Received-tone admission
  // ==========================================================================
  // A beat on the port is admitted if its line is not in process, or if it
  // is the pass line and the oldest or newest entry awaiting its received
  // tone has an index not below the beat's, so a taken beat never waits.
  // A beat of the pass line that waits at the port retires the oldest entry
  // below its index, as it would from the register. Otherwise a beat above
  // every entry of a full window would wait there for ever.
  // With no beat on the port, ready is offered only in the first cycle after
  // the sweep, because at any other time a line may start on the next edge
  // before lines_waiting shows it. Right after the sweep the front end is
  // still dropping beats up to a last, so no line can start.
  logic       enable_previous;
  logic       sweep_ended;
  logic       next_pass_active;
  logic [2:0] next_pass_line;
  logic [7:0] next_in_process;
  logic       offer_pass_line;
  logic       offer_answered;
  logic       held_pass_line;
  logic       held_blocks_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable;
    end
  end

  assign sweep_ended      = enable && !enable_previous;
  assign next_pass_active = pass_start || (pass_active && !pass_end);
  assign next_pass_line   = pass_start ? pass_start_line : pass_line;

  always_comb begin
    next_in_process = lines_waiting;
    if (next_pass_active) begin
      next_in_process[next_pass_line] = 1'b1;
    end
  end

  assign offer_pass_line  = next_pass_active && rx_offer_line == next_pass_line;
  assign offer_answered   = rx_awaiting
                            && (rx_oldest_index >= rx_offer_index || rx_newest_index >= rx_offer_index);
  assign rx_admit_foreign = !rx_offer_valid || !offer_pass_line;

  always_comb begin
    if (!rx_offer_valid) begin
      rx_admit = out_room && sweep_ended && next_in_process == '0;
    end else if (offer_pass_line) begin
      rx_admit = out_room && offer_answered;
    end else begin
      rx_admit = out_room && !next_in_process[rx_offer_line];
    end
  end

  // A beat held at the port for a line in process ends the open pass, unless
  // a beat of the pass line is still in the register ahead of it.
  assign held_pass_line   = pass_active && rx_held_line == pass_line;
  assign held_behind      = rx_held && !rx_full && held_pass_line && rx_head_valid
                            && rx_head_index < rx_held_index;
  assign held_blocks_pass = rx_held && !rx_full && !held_pass_line && in_process[rx_held_line];

  // ==========================================================================
  // Pass end
  // ==========================================================================
  assign pass_tone_seen = pass_active
                          && ((tx_fresh && tx_kind == KIND_TONE && tx_line == pass_line)
                              || (rx_fresh && rx_line == pass_line));
  // Cycles in which the block holds the pass itself clear the count: a read
  // or write in the transmit-tone register, or a received tone of the pass
  // line kept back by the full output buffer. The count then only runs while
  // the pass waits on the line card.
  assign pass_held      = (tx_full && tx_kind != KIND_TONE)
                          || (!out_room && ((rx_full && rx_pass_line) || (rx_held && held_pass_line)));
  assign timeout        = next_line_waiting && idle_count >= PASS_TIMEOUT && !pass_tone_seen;
  assign normal_end     = rx_consume && rx_pass_line && rx_index == 9'd511;
  // A received tone of the pass line already in the register was taken before
  // any beat that would end the pass early, so it is answered first. Admission
  // lets it in only with an entry that can answer it, so it never waits long.
  assign early_end      = pass_active && enable && !(rx_full && rx_pass_line)
                          && (tx_blocks_pass || rx_blocks_pass || held_blocks_pass || timeout);
  assign pass_end       = normal_end || early_end;
  assign pass_discard   = pass_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_line   <= '0;
      pass_step   <= '0;
      pass_freeze <= 1'b0;
      pass_kernel_freeze <= 3'd0;
      pass_zero   <= 1'b0;
      idle_count  <= '0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_line   <= pass_start_line;
        pass_step   <= pass_start_step;
        pass_freeze <= pass_start_freeze;
        pass_kernel_freeze <= pass_start_kernel_freeze;
        pass_zero   <= pass_start_zero;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end
      if (pass_start || pass_tone_seen) begin
        idle_count <= 7'd1;
      end else if (pass_held) begin
        idle_count <= 7'd0;
      end else if (idle_count < PASS_TIMEOUT) begin
        idle_count <= idle_count + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Fetch pipeline
  // ==========================================================================
  // Stage n is the fetch's cycle F+n: macro and first basis read in F, second
  // basis read in F+1, operands in F+3, products in F+4, cancellation sums in
  // F+6 and F+7.
  logic [9:0]  bin_first;
  logic [9:0]  bin_second;
  logic [FETCH_STAGES-1:0] bank_first;
  logic [FETCH_STAGES-1:0] bank_second;
  logic [FETCH_STAGES-1:0][2:0] stage_line;
  logic [FETCH_STAGES-1:0][2:0] stage_open;
  logic [2:0]  fetch_open;
  logic [8:0]  second_word;
  logic        stage_consumed;

  // A slice takes part in a fetch only with a basis that may be nonzero:
  // slice 1 with a nonzero transmit tone, slices 3 and 5 outside a line
  // whose samples were all zero. X3 and X5 are known too late to decide.
  assign fetch_open = {!fetch_zero, !fetch_zero, tx_data != '0};

  assign bin_first  = {1'b0, tx_index};
  assign bin_second = 10'd0 - bin_first;

  // The data of the fetch, read-back and update pipelines move only while
  // a request is in flight, so each takes a gated clock. The fetch valids
  // share it, because they stay all zero while it is closed, and an early
  // cancel needs a fetch in its last stage.
  logic fetch_clk;

  ektara_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (fetch_take || stage_valid != '0),
    .test_enable (scan_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      stage_consumed <= 1'b0;
    end else begin
      stage_valid[0] <= fetch_take;
      for (int stage = 1; stage < FETCH_STAGES - 1; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1] && !pass_end;
      end
      stage_valid[FETCH_STAGES - 1] <= stage_valid[FETCH_STAGES - 2] && (!pass_end || rx_cancel_early);
      stage_consumed <= rx_cancel_early;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (fetch_take) begin
      stage_tag[0]   <= window_tail_tag;
      stage_line[0]  <= fetch_line;
      stage_open[0]  <= fetch_open;
      bank_first[0]  <= bin_first[5] ^ bin_first[0];
      bank_second[0] <= bin_second[5] ^ bin_second[0];
      second_word    <= {bin_second[4:0], bin_second[9:6]};
    end
    for (int stage = 1; stage < FETCH_STAGES; stage++) begin
      stage_tag[stage]   <= stage_tag[stage - 1];
      stage_line[stage]  <= stage_line[stage - 1];
      stage_open[stage]  <= stage_open[stage - 1];
      bank_first[stage]  <= bank_first[stage - 1];
      bank_second[stage] <= bank_second[stage - 1];
    end
  end

  assign window_allocate = fetch_take;
  assign allocate_line   = fetch_line;
  assign allocate_index  = tx_index;
  assign allocate_step   = fetch_step;
  assign allocate_freeze = fetch_freeze;
  assign allocate_kernel_freeze = fetch_kernel_freeze;

  // basis reads: Z(t) in F, Z(N - t) in F+1
  // The gate opens for a tone of a line with nonzero samples, for a second
  // read and for the cycle that clears a read.
  logic basis_load;
  logic basis_clk;

  assign basis_load = (tx_full && !fetch_zero) || (stage_valid[0] && stage_open[0][1]) || work_rd_en != '0;

  ektara_clock_gate u_gate_basis (
    .clk         (clk),
    .enable      (basis_load),
    .test_enable (scan_mode),
    .gated_clk   (basis_clk)
  );

  always_ff @(posedge basis_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_rd_en   <= '0;
      work_rd_addr <= '0;
    end else begin
      work_rd_en   <= '0;
      work_rd_addr <= '0;
      // the working memory is not read for a zero line
      if (fetch_take && !fetch_zero) begin
        work_rd_en[bin_first[5] ^ bin_first[0]]   <= 1'b1;
        work_rd_addr[bin_first[5] ^ bin_first[0]] <= {bin_first[4:0], bin_first[9:6]};
      end else if (stage_valid[0] && stage_open[0][1] && !pass_end) begin
        work_rd_en[bank_second[0]]   <= 1'b1;
        work_rd_addr[bank_second[0]] <= second_word;
      end
    end
  end

  assign split_capture     = stage_valid[2] && stage_open[2][1];
  assign split_bank_first  = bank_first[2];
  assign split_bank_second = bank_second[3];

  // Each slice gets its own registered copy of the F+3 load and tag, so
  // that a flop can stand near each slice's 16-entry store; read from the
  // shared stage registers, the load crossed the die through 3 ns of
  // buffers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_fetch_load <= 3'b000;
    end else begin
      slice_fetch_load <= (stage_valid[2] && !pass_end) ? stage_open[2] : 3'b000;
    end
  end

  always_ff @(posedge fetch_clk) begin
    for (int kernel = 0; kernel < 3; kernel++) begin
      fetch_tag[kernel] <= stage_tag[2];
    end
  end

  // The transmit tone stays in its port register in F, so the linear basis
  // is stored from there.
  assign linear_load = stage_valid[0] && stage_open[0][0];
  assign linear_tag  = stage_tag[0];

  // one zero bit per kernel, once the slices hold the bases (F+4)
  assign zero_write = stage_valid[4];
  assign zero_tag   = stage_tag[4];
  assign zero_value = ~stage_open[4] | slice_basis_zero;

  assign cancel_load   = stage_valid[6];
  assign cancel_inject = rx_cancel_early;
  assign residue_write = stage_valid[7] && !stage_consumed && !pass_end;
  assign residue_tag   = stage_tag[7];

  // ==========================================================================
  // Read-back pipeline
  // ==========================================================================
  // Stage 2 selects the capture flops in the slices, which hold the value;
  // stage 3 picks a slice or the register value here, and stage 4 pushes it.
  // Stage 4 lies in phase A like stage 2, so a push never meets an emit.
  localparam int READBACK_STAGES = 5;

  logic [READBACK_STAGES-1:0]       readback_valid;
  logic [READBACK_STAGES-1:0]       readback_register;
  logic [READBACK_STAGES-1:0][1:0]  readback_kernel;
  logic [READBACK_STAGES-1:0][2:0]  readback_line;
  logic [READBACK_STAGES-1:0][8:0]  readback_index;
  logic [15:0]      register_early;
  logic [15:0]      register_late;
  logic [31:0]      readback_data;
  logic             coefficient_take;
  logic             register_capture;

  assign coefficient_take = read_take && tx_kind == KIND_COEFFICIENT;
  // A register read may wait in the port register for room in the output
  // buffer, so the value is taken in its first cycle there, not at the take.
  assign register_capture = tx_fresh && tx_kind == KIND_REGISTER;
  assign config_address   = tx_index;
  assign config_write     = tx_write;
  assign config_data      = tx_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= '0;
    end else begin
      readback_valid <= {readback_valid[READBACK_STAGES-2:0], read_take};
    end
  end

  logic readback_clk;

  ektara_clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (read_take || register_capture || readback_valid[3:0] != '0),
    .test_enable (scan_mode),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (read_take) begin
      readback_register[0] <= tx_kind == KIND_REGISTER;
      readback_kernel[0]   <= tx_data[1:0];
      readback_line[0]     <= tx_line;
      readback_index[0]    <= tx_index;
    end
    if (register_capture) begin
      register_early <= config_read_data;
    end
    for (int stage = 1; stage < READBACK_STAGES; stage++) begin
      readback_register[stage] <= readback_register[stage - 1];
      readback_kernel[stage]   <= readback_kernel[stage - 1];
      readback_line[stage]     <= readback_line[stage - 1];
      readback_index[stage]    <= readback_index[stage - 1];
    end
    if (readback_valid[1]) begin
      register_late <= register_early;
    end
    if (readback_valid[3]) begin
      readback_data <= '0;
      if (readback_register[3]) begin
        readback_data <= {16'd0, register_late};
      end else if (readback_kernel[3] != 2'd3) begin
        readback_data <= slice_readback_value[readback_kernel[3]];
      end
    end
  end

  assign slice_readback_load = readback_valid[2];

  // ==========================================================================
  // Slice commands
  // ==========================================================================
  always_comb begin
    slice_read_request = '0;
    slice_read_pair    = fetch_line[2:1];
    slice_read_half    = fetch_line[0];
    if (fetch_take) begin
      slice_read_request = fetch_open;
    end else if (coefficient_take && tx_data[1:0] != 2'd3) begin
      slice_read_request = 3'(1) << tx_data[1:0];
      slice_read_pair    = tx_line[2:1];
      slice_read_half    = tx_line[0];
    end
  end

  assign slice_read_address = tx_index;
  assign slice_select_pair  = readback_valid[2] ? readback_line[2][2:1] : stage_line[3][2:1];

  // ==========================================================================
  // Updates
  // ==========================================================================
  // Issue in phase A, multiply in phase B (U), combine in U+1, shift in U+2,
  // add and saturate in U+3, macro write in U+4 (phase B).
  logic [2:0] update_line_early;
  logic [8:0] update_index_early;
  logic [3:0] update_step_early;
  logic [2:0] update_line_late;
  logic [8:0] update_index_late;
  logic [2:0] update_zero_early;
  logic [2:0] update_zero_late;
  logic       update_write;

  assign update_issue = enable && update_ready && phase_a
                        && (!barrier_active || barrier_mask[update_tag]);

  // a kernel whose basis was zero keeps its coefficient, so it is not written
  assign slice_update_issue = update_issue ? ~update_zero : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage_valid <= '0;
    end else begin
      update_stage_valid <= {update_stage_valid[2:0], update_issue};
    end
  end

  logic update_clk;

  ektara_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update_issue || update_stage_valid[1]),
    .test_enable (scan_mode),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (update_issue) begin
      update_line_early  <= update_line;
      update_index_early <= update_index;
      update_step_early  <= update_step;
      update_zero_early  <= update_zero;
    end
    if (update_stage_valid[1]) begin
      update_line_late  <= update_line_early;
      update_index_late <= update_index_early;
      update_shift_step <= update_step_early;
      update_zero_late  <= update_zero_early;
    end
  end

  assign update_write       = update_stage_valid[3];
  assign slice_update_write = update_write ? ~update_zero_late : 3'b000;

  assign engine_idle = stage_valid == '0 && readback_valid == '0 && update_stage_valid == '0
                       && !update_ready && update_pending == '0 && !emit_valid;
  assign update_pair    = update_line_late[2:1];
  assign update_half    = update_line_late[0];
  assign update_address = update_index_late;

  // ==========================================================================
  // Output items
  // ==========================================================================
  // Cancelled and passed tones enter the buffer at the end of phase B, read
  // data at the end of phase A.
  logic       emit_early;
  logic [1:0] emit_kind;
  logic [2:0] emit_line;
  logic [8:0] emit_index;
  logic       emit_has_entry;
  logic [3:0] emit_tag;

  assign late_load = rx_consume && !rx_cancel_early;
  assign late_pass = rx_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= rx_consume;
    end
  end

  // a tone is consumed only from a full register
  logic emit_clk;

  ektara_clock_gate u_gate_emit (
    .clk         (clk),
    .enable      (rx_full),
    .test_enable (scan_mode),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (rx_consume) begin
      emit_early     <= rx_cancel_early;
      emit_kind      <= rx_pass ? OUT_PASSED : OUT_CANCELLED;
      emit_line      <= rx_line;
      emit_index     <= rx_index;
      emit_has_entry <= rx_cancel;
      emit_tag       <= rx_head_tag;
    end
  end

  always_comb begin
    push_valid     = emit_valid || readback_valid[4];
    push_kind      = emit_kind;
    push_line      = emit_line;
    push_index     = emit_index;
    push_data      = emit_early ? early_cancelled : late_cancelled;
    push_has_entry = emit_has_entry;
    push_tag       = emit_tag;
    if (!emit_valid) begin
      push_kind      = readback_register[4] ? KIND_REGISTER : KIND_COEFFICIENT;
      push_line      = readback_line[4];
      push_index     = readback_index[4];
      push_data      = readback_data;
      push_has_entry = 1'b0;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_passed  <= 1'b0;
      tone_dropped <= 1'b0;
      pass_ended   <= 1'b0;
      line_done    <= 1'b0;
    end else begin
      tone_passed  <= rx_pass;
      tone_dropped <= tx_drop;
      pass_ended   <= pass_end && !normal_end;
      line_done    <= pass_end;
    end
  end

  // ==========================================================================
  // Slice clocks
  // ==========================================================================
  // Each slice runs from the cycle a request could be taken until its
  // pipeline is empty: fetch from F-1 to F+6 (F+6 clears its product),
  // read-back from the take to the capture, update from the pending entry
  // to the write. Every term is a flop, and the trailing cycle lets the
  // macro enables fall before the clock stops.
  logic [2:0] tone_waiting;
  logic [2:0] read_waiting;
  logic [2:0] fetch_busy;
  logic [2:0] readback_busy;
  logic [2:0] update_busy;
  logic [2:0] slice_activity;
  logic [2:0] slice_trail;
  logic       sweep_trail;

  always_comb begin
    for (int kernel = 0; kernel < 3; kernel++) begin
      tone_waiting[kernel]  = tx_full && tx_kind == KIND_TONE && tx_pass_line && fetch_open[kernel];
      read_waiting[kernel]  = tx_full && tx_kind == KIND_COEFFICIENT && tx_data[1:0] == 2'(kernel);
      fetch_busy[kernel]    = 1'b0;
      readback_busy[kernel] = 1'b0;
      for (int stage = 0; stage < FETCH_STAGES - 1; stage++) begin
        fetch_busy[kernel] = fetch_busy[kernel] || (stage_valid[stage] && stage_open[stage][kernel]);
      end
      for (int stage = 0; stage < 4; stage++) begin
        readback_busy[kernel] = readback_busy[kernel]
                                || (readback_valid[stage] && !readback_register[stage]
                                    && readback_kernel[stage] == 2'(kernel));
      end
      update_busy[kernel] = ((update_stage_valid[0] || update_stage_valid[1]) && !update_zero_early[kernel])
                            || ((update_stage_valid[2] || update_stage_valid[3]) && !update_zero_late[kernel]);
    end
  end

  assign slice_activity = {3{sweep_active || sweep_trail}} | tone_waiting | read_waiting | fetch_busy
                          | readback_busy | update_busy | pending_nonzero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_trail <= '0;
      sweep_trail <= 1'b0;
    end else begin
      slice_trail <= slice_activity;
      sweep_trail <= sweep_active;
    end
  end

  assign slice_clock_enable = slice_activity | slice_trail;

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic checks_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b0;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  macro_reads_in_phase_a : assert property (@(posedge clk) disable iff (!checks_armed)
    slice_read_request == '0 || phase_b);
  macro_writes_in_phase_b : assert property (@(posedge clk) disable iff (!checks_armed)
    !update_write || phase_a);
  no_access_during_sweep : assert property (@(posedge clk) disable iff (!checks_armed)
    !sweep_active || (slice_read_request == '0 && !update_write));
  one_basis_read : assert property (@(posedge clk) disable iff (!checks_armed)
    work_rd_en != 2'b11);
  one_push : assert property (@(posedge clk) disable iff (!checks_armed)
    !(emit_valid && readback_valid[4]));
  pass_start_when_idle : assert property (@(posedge clk) disable iff (!checks_armed)
    !(pass_start && pass_active));
  early_fetch_in_phase_a : assert property (@(posedge clk) disable iff (!checks_armed)
    !stage_valid[6] || phase_a);

endmodule
