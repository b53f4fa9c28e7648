// ============================================================================
// ektara_error_window.sv  sixteen tones in flight, error matching
// ============================================================================
module ektara_error_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // allocation
  input  logic        allocate,
  input  logic [2:0]  allocate_line,
  input  logic [8:0]  allocate_index,
  input  logic [3:0]  allocate_step,
  input  logic        allocate_freeze,
  input  logic [2:0]  allocate_kernel_freeze,
  output logic [3:0]  tail_tag,
  output logic [4:0]  occupancy,

  // received tones
  output logic        rx_head_valid,
  output logic [3:0]  rx_head_tag,
  output logic [8:0]  rx_head_index,
  output logic        rx_head_ready,
  output logic [33:0] rx_head_residue,
  output logic        rx_awaiting,
  output logic [8:0]  rx_oldest_index,
  output logic [8:0]  rx_newest_index,
  input  logic        rx_retire,
  input  logic        rx_cancel,
  input  logic        discard,
  input  logic        residue_write,
  input  logic [3:0]  residue_tag,
  input  logic [33:0] residue,

  // zero bits of the bases, by kernel
  input  logic        zero_write,
  input  logic [3:0]  zero_tag,
  input  logic [2:0]  zero_value,

  // cancelled-tone transfer
  input  logic        transferred,
  input  logic [3:0]  transferred_tag,

  // decision errors
  input  logic        error_valid,
  input  logic [2:0]  error_line,
  input  logic [8:0]  error_index,
  input  logic [31:0] error_data,

  // updates
  input  logic [15:0] update_allow,
  input  logic        update_issue,
  output logic        update_ready,
  output logic [3:0]  update_tag,
  output logic [15:0] update_pending,
  output logic [15:0] update_pending_next,
  output logic [31:0] update_error,
  output logic [2:0]  update_line,
  output logic [8:0]  update_index,
  output logic [3:0]  update_step,
  output logic [2:0]  update_zero,
  output logic [2:0]  pending_nonzero,

  // events
  output logic        error_matched,
  output logic        error_frozen,
  output logic        error_unmatched,
  output logic [15:0] entries_skipped,
  output logic [15:0] entries_expired,
  output logic [4:0]  tones_unanswered
);

  localparam int ENTRIES = 16;

  // entry states
  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] RX_WAIT  = 3'd1;
  localparam logic [2:0] OUT_WAIT = 3'd2;
  localparam logic [2:0] ERR_WAIT = 3'd3;
  localparam logic [2:0] UPD_WAIT = 3'd4;
  localparam logic [2:0] DONE     = 3'd5;

  localparam logic [4:0] EXPIRY_AGE = 5'd16;

  // bit j of the result is bit (j + amount) of the ring, so bit 0 is the oldest
  function automatic logic [15:0] from_head(input logic [15:0] value, input logic [3:0] amount);
    logic [31:0] doubled;
    doubled = {value, value};
    return doubled[{1'b0, amount} +: 16];
  endfunction

  function automatic logic [15:0] to_ring(input logic [15:0] value, input logic [3:0] amount);
    logic [31:0] doubled;
    doubled = {value, value};
    return doubled[5'd16 - {1'b0, amount} +: 16];
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (one_hot[bit_index]) begin
        position = position | 4'(bit_index);
      end
    end
    return position;
  endfunction

  // ==========================================================================
  // Entries and pointers
  // ==========================================================================
  logic [ENTRIES-1:0][2:0]  state;
  logic [ENTRIES-1:0][2:0]  state_next;
  logic [ENTRIES-1:0][2:0]  line;
  logic [ENTRIES-1:0][8:0]  index;
  logic [ENTRIES-1:0][3:0]  step;
  logic [ENTRIES-1:0]       freeze;
  logic [ENTRIES-1:0][4:0]  age;
  logic [ENTRIES-1:0]       residue_ready;
  logic [ENTRIES-1:0][33:0] value;
  logic [ENTRIES-1:0][2:0]  zero;

  logic [4:0] head;
  logic [4:0] tail;
  logic [4:0] rx_pointer;
  logic [4:0] rx_pointer_next;
  logic [4:0] tail_next;
  logic       release_head;
  logic [4:0] discard_count;
  logic [15:0] discarded;

  assign tail_tag      = tail[3:0];
  assign occupancy     = tail - head;
  assign release_head  = (head != tail) && (state[head[3:0]] == DONE);

  assign rx_head_valid   = rx_pointer != tail;
  assign rx_head_tag     = rx_pointer[3:0];
  assign rx_head_index   = index[rx_pointer[3:0]];
  assign rx_head_ready   = residue_ready[rx_pointer[3:0]];
  assign rx_head_residue = value[rx_pointer[3:0]];

  assign rx_pointer_next = rx_pointer + 5'(rx_retire || rx_cancel);
  assign discard_count   = discard ? tail - rx_pointer_next : 5'd0;
  assign tail_next       = discard ? rx_pointer_next : tail + 5'(allocate);

  // oldest and newest entries awaiting their received tones after this cycle
  assign rx_awaiting     = rx_pointer_next != tail_next;
  assign rx_oldest_index = rx_pointer_next == tail ? allocate_index : index[rx_pointer_next[3:0]];
  assign rx_newest_index = allocate ? allocate_index : index[tail[3:0] - 4'd1];

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      logic [3:0] distance;
      distance = 4'(slot) - rx_pointer_next[3:0];
      discarded[slot] = discard && ({1'b0, distance} < discard_count);
    end
  end

  // ==========================================================================
  // Error matching
  // ==========================================================================
  // The oldest entry with the error's line and index is matched; older
  // entries still awaiting their errors are skipped.
  logic [15:0] waiting_error;
  logic [15:0] hit;
  logic [15:0] hit_from_head;
  logic [15:0] first_from_head;
  logic [15:0] older_from_head;
  logic [15:0] matched_one_hot;
  logic [15:0] skipped;
  logic [15:0] expired;
  logic        hit_any;
  logic [3:0]  matched_tag;
  logic        matched_frozen;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      waiting_error[slot] = state[slot] == ERR_WAIT;
      hit[slot] = error_valid && waiting_error[slot]
                  && line[slot] == error_line && index[slot] == error_index;
    end
  end

  assign hit_any         = hit != '0;
  assign hit_from_head   = from_head(hit, head[3:0]);
  assign first_from_head = hit_from_head & (~hit_from_head + 16'd1);
  assign older_from_head = hit_any ? first_from_head - 16'd1 : 16'd0;
  assign matched_one_hot = to_ring(first_from_head, head[3:0]);
  assign skipped         = to_ring(older_from_head, head[3:0]) & waiting_error;
  assign matched_tag     = head[3:0] + encode(first_from_head);
  assign matched_frozen  = freeze[matched_tag];

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      expired[slot] = waiting_error[slot] && age[slot] == EXPIRY_AGE
                      && !matched_one_hot[slot] && !skipped[slot];
    end
  end

  // ==========================================================================
  // State transitions
  // ==========================================================================
  always_comb begin
    state_next = state;

    if (release_head) begin
      state_next[head[3:0]] = FREE;
    end

    if (allocate) begin
      state_next[tail[3:0]] = RX_WAIT;
    end

    if (rx_retire) begin
      state_next[rx_pointer[3:0]] = DONE;
    end
    if (rx_cancel) begin
      state_next[rx_pointer[3:0]] = OUT_WAIT;
    end

    if (transferred) begin
      state_next[transferred_tag] = ERR_WAIT;
    end

    if (update_issue) begin
      state_next[update_tag] = DONE;
    end

    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (discarded[slot]) begin
        state_next[slot] = FREE;
      end
      if (skipped[slot] || expired[slot]) begin
        state_next[slot] = DONE;
      end
      if (matched_one_hot[slot] && hit_any) begin
        state_next[slot] = freeze[slot] ? DONE : UPD_WAIT;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      rx_pointer <= '0;
    end else begin
      head       <= head + 5'(release_head);
      tail       <= tail_next;
      rx_pointer <= rx_pointer_next;
    end
  end

  // The stored fields of each pair of slots take the clock through a gate
  // of their own only in the cycles that load them, since most cycles load
  // none. A pair shares a gate to keep the count of gates in the spine low.
  logic [ENTRIES-1:0] load_entry;
  logic [ENTRIES-1:0] load_zero;
  logic [ENTRIES-1:0] load_residue;
  logic [ENTRIES-1:0] load_error;
  logic [ENTRIES-1:0] slot_event;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      load_entry[slot]   = allocate && tail[3:0] == 4'(slot);
      load_zero[slot]    = zero_write && zero_tag == 4'(slot);
      load_residue[slot] = residue_write && residue_tag == 4'(slot);
      load_error[slot]   = matched_one_hot[slot] && hit_any;
    end
  end

  // Every change of a slot's state, age or residue flag has one of these
  // causes. Skips, expiry, matches and ageing all need the slot to wait for
  // its error, so that state stands for them.
  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      slot_event[slot] = load_entry[slot] || load_residue[slot] || waiting_error[slot] || discard
                         || (release_head && head[3:0] == 4'(slot))
                         || ((rx_retire || rx_cancel) && rx_pointer[3:0] == 4'(slot))
                         || (transferred && transferred_tag == 4'(slot))
                         || (update_issue && update_tag == 4'(slot));
    end
  end

  for (genvar pair = 0; pair < ENTRIES / 2; pair++) begin : g_pair
    logic             pair_load;
    logic             pair_clk;
    logic             value_load;
    logic             value_clk;
    logic             status_clk;
    logic [1:0][2:0]  pair_line;
    logic [1:0][8:0]  pair_index;
    logic [1:0][3:0]  pair_step;
    logic [1:0]       pair_freeze;
    logic [1:0][2:0]  pair_zero;
    logic [1:0][33:0] pair_value;
    logic [1:0][2:0]  pair_state;
    logic [1:0][4:0]  pair_age;
    logic [1:0]       pair_residue_ready;

    assign pair_load  = (load_entry[2 * pair +: 2] | load_zero[2 * pair +: 2]) != '0;
    assign value_load = (load_residue[2 * pair +: 2] | load_error[2 * pair +: 2]) != '0;

    ektara_clock_gate u_gate_pair (
      .clk         (clk),
      .enable      (pair_load),
      .test_enable (scan_mode),
      .gated_clk   (pair_clk)
    );

    ektara_clock_gate u_gate_value (
      .clk         (clk),
      .enable      (value_load),
      .test_enable (scan_mode),
      .gated_clk   (value_clk)
    );

    ektara_clock_gate u_gate_status (
      .clk         (clk),
      .enable      (slot_event[2 * pair +: 2] != '0),
      .test_enable (scan_mode),
      .gated_clk   (status_clk)
    );

    // The zero bits start from the line's kernel mask and gather the bases'
    // zero bits, which always come later for the same entry.
    always_ff @(posedge pair_clk) begin
      for (int member = 0; member < 2; member++) begin
        if (load_zero[2 * pair + member]) begin
          pair_zero[member] <= pair_zero[member] | zero_value;
        end
        if (load_entry[2 * pair + member]) begin
          pair_line[member]   <= allocate_line;
          pair_index[member]  <= allocate_index;
          pair_step[member]   <= allocate_step;
          pair_freeze[member] <= allocate_freeze || allocate_kernel_freeze == 3'b111;
          pair_zero[member]   <= allocate_kernel_freeze;
        end
      end
    end

    // A residue waits for its received tone and an error for its update,
    // never both at once, so they share one field.
    always_ff @(posedge value_clk) begin
      for (int member = 0; member < 2; member++) begin
        if (load_residue[2 * pair + member]) begin
          pair_value[member] <= residue;
        end else if (load_error[2 * pair + member]) begin
          pair_value[member] <= {2'd0, error_data};
        end
      end
    end

    always_ff @(posedge status_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_state         <= '0;
        pair_age           <= '0;
        pair_residue_ready <= '0;
      end else begin
        pair_state <= state_next[2 * pair +: 2];
        for (int member = 0; member < 2; member++) begin
          if (load_entry[2 * pair + member]) begin
            pair_residue_ready[member] <= 1'b0;
          end else if (load_residue[2 * pair + member]) begin
            pair_residue_ready[member] <= 1'b1;
          end
          if (transferred && transferred_tag == 4'(2 * pair + member)) begin
            pair_age[member] <= '0;
          end else if (waiting_error[2 * pair + member] && pair_age[member] != EXPIRY_AGE) begin
            pair_age[member] <= pair_age[member] + 5'd1;
          end
        end
      end
    end

    assign state[2 * pair +: 2]         = pair_state;
    assign age[2 * pair +: 2]           = pair_age;
    assign residue_ready[2 * pair +: 2] = pair_residue_ready;

    assign line[2 * pair +: 2]   = pair_line;
    assign index[2 * pair +: 2]  = pair_index;
    assign step[2 * pair +: 2]   = pair_step;
    assign freeze[2 * pair +: 2] = pair_freeze;
    assign zero[2 * pair +: 2]   = pair_zero;
    assign value[2 * pair +: 2]  = pair_value;
  end

  // ==========================================================================
  // Update selection
  // ==========================================================================
  // The oldest allowed entry awaiting its update is chosen one cycle ahead.
  logic [15:0] candidates;
  logic [15:0] candidates_from_head;
  logic [15:0] chosen_from_head;
  logic [15:0] issued_one_hot;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      update_pending[slot]      = state[slot] == UPD_WAIT;
      update_pending_next[slot] = state_next[slot] == UPD_WAIT;
      issued_one_hot[slot]      = update_issue && update_tag == 4'(slot);
    end
  end

  assign candidates           = update_pending & update_allow & ~issued_one_hot;
  assign candidates_from_head = from_head(candidates, head[3:0]);
  assign chosen_from_head     = candidates_from_head & (~candidates_from_head + 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ready <= 1'b0;
      update_tag   <= '0;
    end else begin
      update_ready <= candidates != '0;
      update_tag   <= head[3:0] + encode(chosen_from_head);
    end
  end

  assign update_error = value[update_tag][31:0];
  assign update_line  = line[update_tag];
  assign update_index = index[update_tag];
  assign update_step  = step[update_tag];
  assign update_zero  = zero[update_tag];

  // entries awaiting an update that writes each kernel
  always_comb begin
    pending_nonzero = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      pending_nonzero = pending_nonzero | ({3{update_pending[slot]}} & ~zero[slot]);
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tones_unanswered <= '0;
    end else begin
      tones_unanswered <= 5'(rx_retire) + discard_count;
    end
  end

  // The match flags are all zero in a cycle with no error and no entry at
  // its expiry age, and they hold zero from the cycle after it.
  logic [ENTRIES-1:0] at_expiry;
  logic               event_load;
  logic               event_held;
  logic               event_clk;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      at_expiry[slot] = waiting_error[slot] && age[slot] == EXPIRY_AGE;
    end
  end

  assign event_load = error_valid || at_expiry != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held <= 1'b0;
    end else begin
      event_held <= event_load;
    end
  end

  ektara_clock_gate u_gate_event (
    .clk         (clk),
    .enable      (event_load || event_held),
    .test_enable (scan_mode),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_matched   <= 1'b0;
      error_frozen    <= 1'b0;
      error_unmatched <= 1'b0;
      entries_skipped <= '0;
      entries_expired <= '0;
    end else begin
      error_matched   <= hit_any && !matched_frozen;
      error_frozen    <= hit_any && matched_frozen;
      error_unmatched <= error_valid && !hit_any;
      entries_skipped <= skipped;
      entries_expired <= expired;
    end
  end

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

  window_never_over_sixteen : assert property (@(posedge clk) disable iff (!checks_armed)
    occupancy <= 5'd16);
  receive_pointer_inside : assert property (@(posedge clk) disable iff (!checks_armed)
    (rx_pointer - head) <= occupancy);
  allocation_has_room : assert property (@(posedge clk) disable iff (!checks_armed)
    !allocate || (occupancy < 5'd16 && state[tail[3:0]] == FREE && !discard));
  receive_head_exists : assert property (@(posedge clk) disable iff (!checks_armed)
    !(rx_retire || rx_cancel) || (rx_head_valid && state[rx_pointer[3:0]] == RX_WAIT));
  transfer_of_cancelled : assert property (@(posedge clk) disable iff (!checks_armed)
    !transferred || state[transferred_tag] == OUT_WAIT);
  issue_of_pending : assert property (@(posedge clk) disable iff (!checks_armed)
    !update_issue || (update_ready && state[update_tag] == UPD_WAIT));
  zero_apart_from_allocation : assert property (@(posedge clk) disable iff (!checks_armed)
    (load_entry & load_zero) == '0);

endmodule
