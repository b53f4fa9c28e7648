// ============================================================================
// ektara_tone_ports.sv  tone, error and output port registers
// ============================================================================
module ektara_tone_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        enable,

  // transmit tones
  input  logic        tx_tone_valid,
  output logic        tx_tone_ready,
  input  logic [31:0] tx_tone_data,
  input  logic [2:0]  tx_tone_line,
  input  logic [8:0]  tx_tone_index,
  input  logic [1:0]  tx_tone_kind,
  output logic        tx_full,
  output logic        tx_fresh,
  output logic [31:0] tx_data,
  output logic [2:0]  tx_line,
  output logic [8:0]  tx_index,
  output logic [1:0]  tx_kind,
  input  logic        tx_consume,

  // received tones
  input  logic        rx_tone_valid,
  output logic        rx_tone_ready,
  input  logic [31:0] rx_tone_data,
  input  logic [2:0]  rx_tone_line,
  input  logic [8:0]  rx_tone_index,
  output logic        rx_full,
  output logic        rx_fresh,
  output logic [31:0] rx_data,
  output logic [2:0]  rx_line,
  output logic [8:0]  rx_index,
  input  logic        rx_consume,
  input  logic        rx_admit,
  input  logic        rx_admit_foreign,
  output logic        rx_foreign_taken,
  output logic        rx_held,
  output logic [2:0]  rx_held_line,
  output logic [8:0]  rx_held_index,

  // decision errors
  input  logic        dec_err_valid,
  output logic        dec_err_ready,
  input  logic [31:0] dec_err_data,
  input  logic [2:0]  dec_err_line,
  input  logic [8:0]  dec_err_index,
  output logic        error_valid,
  output logic [31:0] error_data,
  output logic [2:0]  error_line,
  output logic [8:0]  error_index,

  // output buffer
  input  logic        out_reserve,
  output logic        out_room,
  input  logic        push_valid,
  input  logic [1:0]  push_kind,
  input  logic [2:0]  push_line,
  input  logic [8:0]  push_index,
  input  logic [31:0] push_data,
  input  logic        push_has_entry,
  input  logic [3:0]  push_tag,
  output logic        out_tone_valid,
  input  logic        out_tone_ready,
  output logic [31:0] out_tone_data,
  output logic [2:0]  out_tone_line,
  output logic [8:0]  out_tone_index,
  output logic [1:0]  out_tone_kind,
  output logic        transferred,
  output logic [3:0]  transferred_tag
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Transmit-tone register
  // ==========================================================================
  logic tx_take;
  logic tx_full_next;

  assign tx_take      = tx_tone_valid && tx_tone_ready;
  assign tx_full_next = (tx_full && !tx_consume) || tx_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_full       <= 1'b0;
      tx_fresh      <= 1'b0;
      tx_tone_ready <= 1'b0;
    end else begin
      tx_full       <= tx_full_next;
      tx_fresh      <= tx_take;
      tx_tone_ready <= enable && !tx_full_next;
    end
  end

  logic tx_clk;

  ektara_clock_gate u_gate_tx (
    .clk         (clk),
    .enable      (tx_take),
    .test_enable (scan_mode),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_data  <= tx_tone_data;
    tx_line  <= tx_tone_line;
    tx_index <= tx_tone_index;
    tx_kind  <= tx_tone_kind;
  end

  // ==========================================================================
  // Received-tone register
  // ==========================================================================
  logic rx_take;
  logic rx_full_next;

  assign rx_take      = rx_tone_valid && rx_tone_ready;
  assign rx_full_next = (rx_full && !rx_consume) || rx_take;

  // Ready rises for a beat already on the port once the sequencer admits it,
  // so a beat that has to wait stays with its source. The source holds a
  // beat until it is taken, so the admission still holds in the next cycle.
  // A beat admitted while its line was not in process stays foreign.
  logic rx_ready_foreign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_full          <= 1'b0;
      rx_fresh         <= 1'b0;
      rx_tone_ready    <= 1'b0;
      rx_ready_foreign <= 1'b0;
      rx_foreign_taken <= 1'b0;
    end else begin
      rx_full          <= rx_full_next;
      rx_fresh         <= rx_take;
      rx_tone_ready    <= enable && !rx_full_next && rx_admit;
      rx_ready_foreign <= rx_admit_foreign;
      if (rx_take) begin
        rx_foreign_taken <= rx_ready_foreign;
      end
    end
  end

  logic rx_clk;

  ektara_clock_gate u_gate_rx (
    .clk         (clk),
    .enable      (rx_take),
    .test_enable (scan_mode),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_data  <= rx_tone_data;
    rx_line  <= rx_tone_line;
    rx_index <= rx_tone_index;
  end

  // beat held at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_held       <= 1'b0;
      rx_held_line  <= '0;
      rx_held_index <= '0;
    end else begin
      rx_held       <= enable && rx_tone_valid && !rx_take;
      rx_held_line  <= rx_tone_line;
      rx_held_index <= rx_tone_index;
    end
  end

  // ==========================================================================
  // Decision-error register
  // ==========================================================================
  logic error_take;
  logic error_clk;

  // Errors are matched in the cycle after their transfer and never wait, so
  // the ready only follows the enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid   <= 1'b0;
      dec_err_ready <= 1'b0;
    end else begin
      error_valid   <= error_take;
      dec_err_ready <= enable;
    end
  end

  assign error_take = dec_err_valid && dec_err_ready;

  ektara_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (error_take),
    .test_enable (scan_mode),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_data  <= dec_err_data;
    error_line  <= dec_err_line;
    error_index <= dec_err_index;
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  // Entry 0 is the output register. Every producer reserves a place before it
  // starts, so a push always finds room.
  logic [DEPTH-1:0][1:0]  buffer_kind;
  logic [DEPTH-1:0][2:0]  buffer_line;
  logic [DEPTH-1:0][8:0]  buffer_index;
  logic [DEPTH-1:0][31:0] buffer_data;
  logic [DEPTH-1:0]       buffer_has_entry;
  logic [DEPTH-1:0][3:0]  buffer_tag;
  logic [2:0]             count;
  logic [2:0]             write_slot;
  logic [2:0]             reserved;
  logic                   pop;

  assign pop             = count != 3'd0 && out_tone_ready;
  assign write_slot      = pop ? count - 3'd1 : count;
  assign out_room        = reserved < 3'(DEPTH);
  assign out_tone_valid  = count != 3'd0;
  assign out_tone_kind   = buffer_kind[0];
  assign out_tone_line   = buffer_line[0];
  assign out_tone_index  = buffer_index[0];
  assign out_tone_data   = buffer_data[0];
  assign transferred     = pop && buffer_has_entry[0];
  assign transferred_tag = buffer_tag[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      count    <= '0;
    end else begin
      reserved <= reserved + 3'(out_reserve) - 3'(pop);
      count    <= count + 3'(push_valid) - 3'(pop);
    end
  end

  // Entries 0 to 2 load on a push or a shift, and a shift needs a full
  // entry 0, so their gate follows the push and the count. Entry 3 loads
  // only on a push with three entries or more.
  logic [DEPTH-2:0][1:0]  shift_kind;
  logic [DEPTH-2:0][2:0]  shift_line;
  logic [DEPTH-2:0][8:0]  shift_index;
  logic [DEPTH-2:0][31:0] shift_data;
  logic [DEPTH-2:0]       shift_has_entry;
  logic [DEPTH-2:0][3:0]  shift_tag;
  logic [1:0]             last_kind;
  logic [2:0]             last_line;
  logic [8:0]             last_index;
  logic [31:0]            last_data;
  logic                   last_has_entry;
  logic [3:0]             last_tag;
  logic                   shift_clk;
  logic                   last_clk;

  ektara_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (push_valid || count != 3'd0),
    .test_enable (scan_mode),
    .gated_clk   (shift_clk)
  );

  ektara_clock_gate u_gate_last (
    .clk         (clk),
    .enable      ((push_valid && count >= 3'(DEPTH - 1))),
    .test_enable (scan_mode),
    .gated_clk   (last_clk)
  );

  // kind is a control output, so it is reset to a known value
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_kind <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH - 1; slot++) begin
        if (push_valid && write_slot == 3'(slot)) begin
          shift_kind[slot] <= push_kind;
        end else if (pop) begin
          shift_kind[slot] <= buffer_kind[slot + 1];
        end
      end
    end
  end

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_kind <= '0;
    end else if (push_valid && write_slot == 3'(DEPTH - 1)) begin
      last_kind <= push_kind;
    end
  end

  always_ff @(posedge shift_clk) begin
    for (int slot = 0; slot < DEPTH - 1; slot++) begin
      if (push_valid && write_slot == 3'(slot)) begin
        shift_line[slot]      <= push_line;
        shift_index[slot]     <= push_index;
        shift_data[slot]      <= push_data;
        shift_has_entry[slot] <= push_has_entry;
        shift_tag[slot]       <= push_tag;
      end else if (pop) begin
        shift_line[slot]      <= buffer_line[slot + 1];
        shift_index[slot]     <= buffer_index[slot + 1];
        shift_data[slot]      <= buffer_data[slot + 1];
        shift_has_entry[slot] <= buffer_has_entry[slot + 1];
        shift_tag[slot]       <= buffer_tag[slot + 1];
      end
    end
  end

  always_ff @(posedge last_clk) begin
    if (push_valid && write_slot == 3'(DEPTH - 1)) begin
      last_line      <= push_line;
      last_index     <= push_index;
      last_data      <= push_data;
      last_has_entry <= push_has_entry;
      last_tag       <= push_tag;
    end
  end

  assign buffer_kind      = {last_kind, shift_kind};
  assign buffer_line      = {last_line, shift_line};
  assign buffer_index     = {last_index, shift_index};
  assign buffer_data      = {last_data, shift_data};
  assign buffer_has_entry = {last_has_entry, shift_has_entry};
  assign buffer_tag       = {last_tag, shift_tag};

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

  buffer_never_overfills : assert property (@(posedge clk) disable iff (!checks_armed)
    !(push_valid && count == 3'(DEPTH) && !pop));
  reservation_bound : assert property (@(posedge clk) disable iff (!checks_armed)
    reserved <= 3'(DEPTH));
  push_was_reserved : assert property (@(posedge clk) disable iff (!checks_armed)
    !push_valid || reserved != 3'd0);

endmodule
