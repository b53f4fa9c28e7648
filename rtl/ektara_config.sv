// ============================================================================
// ektara_config.sv  configuration registers and status counters
// ============================================================================
module ektara_config #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  read_address,
  output logic [15:0] read_data,

  input  logic        error_matched,
  input  logic        error_frozen,
  input  logic        error_unmatched,
  input  logic [15:0] entries_skipped,
  input  logic [15:0] entries_expired,
  input  logic [4:0]  tones_unanswered,
  input  logic        tone_passed,
  input  logic        tone_dropped,
  input  logic        pass_ended,
  input  logic        line_done,
  input  logic        framing_fault,
  input  logic        sample_dropped,

  output logic [3:0]  step_value,
  output logic [14:0] clip_value,
  output logic [7:0]  freeze_value,
  output logic [2:0]  kernel_freeze_value
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [8:0] ADDRESS_STEP    = 9'h000;
  localparam logic [8:0] ADDRESS_CLIP    = 9'h001;
  localparam logic [8:0] ADDRESS_FREEZE  = 9'h002;
  localparam logic [8:0] ADDRESS_BUILD   = 9'h003;
  localparam logic [8:0] ADDRESS_KERNEL_FREEZE = 9'h004;
  localparam logic [8:0] ADDRESS_COUNTER = 9'h010;
  localparam int         COUNTERS        = 12;
  localparam logic [3:0] REVISION        = 4'd2;
  localparam logic [15:0] BUILD_VALUE    = {REVISION, 8'd16, 4'(LANES)};

  localparam int ERR_MATCHED     = 0;
  localparam int ERR_FROZEN      = 1;
  localparam int ERR_UNMATCHED   = 2;
  localparam int ENTRY_SKIPPED   = 3;
  localparam int ENTRY_EXPIRED   = 4;
  localparam int TONE_UNANSWERED = 5;
  localparam int TONE_PASSED     = 6;
  localparam int TONE_DROPPED    = 7;
  localparam int PASS_ENDED      = 8;
  localparam int SAMPLE_FRAMING  = 9;
  localparam int SAMPLE_DROPPED  = 10;
  localparam int LINES_DONE      = 11;
  localparam int GROUPS          = 3;
  localparam int GROUP_SIZE      = COUNTERS / GROUPS;

  function automatic logic [4:0] count_ones(input logic [15:0] value);
    logic [4:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      total = total + {4'd0, value[bit_index]};
    end
    return total;
  endfunction

  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][4:0]  increment;
  logic [COUNTERS-1:0]       clear;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Settings, events and each group of four counters take the clock through
  // a gate of their own only when they change, since they hold still in an
  // idle line card.
  logic settings_write;
  logic settings_clk;

  assign settings_write = write_enable
                          && (write_address == ADDRESS_STEP || write_address == ADDRESS_CLIP
                              || write_address == ADDRESS_FREEZE || write_address == ADDRESS_KERNEL_FREEZE);

  ektara_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (settings_write),
    .test_enable (scan_mode),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_value   <= 4'd8;
      clip_value   <= 15'h7FFF;
      freeze_value <= 8'h00;
      kernel_freeze_value <= 3'd0;
    end else if (write_enable) begin
      if (write_address == ADDRESS_STEP) begin
        step_value <= write_data[3:0];
      end
      if (write_address == ADDRESS_CLIP) begin
        clip_value <= write_data[14:0];
      end
      if (write_address == ADDRESS_FREEZE) begin
        freeze_value <= write_data[7:0];
      end
      if (write_address == ADDRESS_KERNEL_FREEZE) begin
        kernel_freeze_value <= write_data[2:0];
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  // Events arrive registered from their units and are registered once more
  // here, so the population counts stay out of the matching paths.
  logic [8:0] event_inputs;
  logic [8:0] event_flags;
  logic [4:0] skipped_count;
  logic [4:0] expired_count;
  logic [4:0] unanswered_count;
  logic       events_change;
  logic       events_clk;

  assign event_inputs = {line_done, sample_dropped, framing_fault, pass_ended, tone_dropped, tone_passed,
                         error_unmatched, error_frozen, error_matched};

  assign events_change = event_inputs != '0 || entries_skipped != '0 || entries_expired != '0
                         || tones_unanswered != '0 || event_flags != '0 || skipped_count != '0
                         || expired_count != '0 || unanswered_count != '0;

  ektara_clock_gate u_gate_events (
    .clk         (clk),
    .enable      (events_change),
    .test_enable (scan_mode),
    .gated_clk   (events_clk)
  );

  always_ff @(posedge events_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_flags      <= '0;
      skipped_count    <= '0;
      expired_count    <= '0;
      unanswered_count <= '0;
    end else begin
      event_flags      <= event_inputs;
      skipped_count    <= count_ones(entries_skipped);
      expired_count    <= count_ones(entries_expired);
      unanswered_count <= tones_unanswered;
    end
  end

  assign increment[ERR_MATCHED]     = {4'd0, event_flags[0]};
  assign increment[ERR_FROZEN]      = {4'd0, event_flags[1]};
  assign increment[ERR_UNMATCHED]   = {4'd0, event_flags[2]};
  assign increment[ENTRY_SKIPPED]   = skipped_count;
  assign increment[ENTRY_EXPIRED]   = expired_count;
  assign increment[TONE_UNANSWERED] = unanswered_count;
  assign increment[TONE_PASSED]     = {4'd0, event_flags[3]};
  assign increment[TONE_DROPPED]    = {4'd0, event_flags[4]};
  assign increment[PASS_ENDED]      = {4'd0, event_flags[5]};
  assign increment[SAMPLE_FRAMING]  = {4'd0, event_flags[6]};
  assign increment[SAMPLE_DROPPED]  = {4'd0, event_flags[7]};
  assign increment[LINES_DONE]      = {4'd0, event_flags[8]};

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      clear[index] = write_enable && (write_address == ADDRESS_COUNTER + 9'(index));
    end
  end

  logic [COUNTERS-1:0][16:0] sum;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      sum[index] = {1'b0, counter[index]} + {12'd0, increment[index]};
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_counter_group
    logic                         group_change;
    logic                         group_clk;
    logic [GROUP_SIZE-1:0][15:0]  group_counter;

    always_comb begin
      group_change = 1'b0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        group_change = group_change || clear[group * GROUP_SIZE + member]
                       || increment[group * GROUP_SIZE + member] != '0;
      end
    end

    ektara_clock_gate u_gate_counters (
      .clk         (clk),
      .enable      (group_change),
      .test_enable (scan_mode),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_counter <= '0;
      end else begin
        for (int member = 0; member < GROUP_SIZE; member++) begin
          if (clear[group * GROUP_SIZE + member]) begin
            group_counter[member] <= '0;
          end else if (sum[group * GROUP_SIZE + member][16]) begin
            group_counter[member] <= 16'hFFFF;
          end else begin
            group_counter[member] <= sum[group * GROUP_SIZE + member][15:0];
          end
        end
      end
    end

    assign counter[group * GROUP_SIZE +: GROUP_SIZE] = group_counter;
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================
  always_comb begin
    read_data = '0;
    if (read_address == ADDRESS_STEP) begin
      read_data = {12'd0, step_value};
    end else if (read_address == ADDRESS_CLIP) begin
      read_data = {1'd0, clip_value};
    end else if (read_address == ADDRESS_FREEZE) begin
      read_data = {8'd0, freeze_value};
    end else if (read_address == ADDRESS_BUILD) begin
      read_data = BUILD_VALUE;
    end else if (read_address == ADDRESS_KERNEL_FREEZE) begin
      read_data = {13'd0, kernel_freeze_value};
    end else if (read_address[8:4] == ADDRESS_COUNTER[8:4] && read_address[3:0] < 4'(COUNTERS)) begin
      read_data = counter[read_address[3:0]];
    end
  end

endmodule
