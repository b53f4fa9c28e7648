// ============================================================================
// ektara_fft_path.sv  radix-2 delay-feedback 32-point pipeline
// ============================================================================
module ektara_fft_path #(
  parameter bit ODD_COLUMN = 1'b0
) (
  input  logic        clk,
  input  logic        pass_two,
  input  logic [8:0]  stream_index,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  // --------------------------------------------------------------------------
  // Latencies
  // --------------------------------------------------------------------------
  // Cycles from the path input to each unit input. A stage of span L takes
  // L + 1 cycles, a general twiddle 2 and a constant twiddle 1. The -j of
  // the span-2 twiddle is applied at the output of the span-2 stage.
  localparam int LAG_STAGE_16   = 0;
  localparam int LAG_TWIDDLE_16 = LAG_STAGE_16 + 17;
  localparam int LAG_STAGE_8    = LAG_TWIDDLE_16 + 2;
  localparam int LAG_TWIDDLE_8  = LAG_STAGE_8 + 9;
  localparam int LAG_STAGE_4    = LAG_TWIDDLE_8 + 1;
  localparam int LAG_TWIDDLE_4  = LAG_STAGE_4 + 5;
  localparam int LAG_STAGE_2    = LAG_TWIDDLE_4 + 1;
  localparam int LAG_STAGE_1    = LAG_STAGE_2 + 3;
  localparam int LAG_TWIDDLE_1  = LAG_STAGE_1 + 2;

  // --------------------------------------------------------------------------
  // Slot positions
  // --------------------------------------------------------------------------
  logic       stage_16_butterfly;
  logic       stage_8_butterfly;
  logic       stage_4_butterfly;
  logic       stage_2_butterfly;
  logic       stage_1_butterfly;
  logic       stage_2_rotate;

  assign stage_16_butterfly = second_half(5'(LAG_STAGE_16), 3'd4);
  assign stage_8_butterfly  = second_half(5'(LAG_STAGE_8), 3'd3);
  assign stage_4_butterfly  = second_half(5'(LAG_STAGE_4), 3'd2);
  assign stage_2_butterfly  = second_half(5'(LAG_STAGE_2), 3'd1);
  assign stage_1_butterfly  = second_half(5'(LAG_STAGE_1), 3'd0);

  // W32^8 = -j falls on the last word of each block of 4 after stage 2,
  // rotated as it is loaded into the stage's output register.
  assign stage_2_rotate = second_half(5'(LAG_STAGE_1 - 1), 3'd1)
                          & second_half(5'(LAG_STAGE_1 - 1), 3'd0);

  // --------------------------------------------------------------------------
  // Stage 16
  // --------------------------------------------------------------------------
  logic [31:0] stage_16_out;
  logic [16:0] stage_16_sum;
  logic [31:0] twiddle_16_out;

  ektara_fft_stage #(.SPAN(16), .SUM_SOURCES(1)) u_stage_16 (
    .clk           (clk),
    .pass_two      (pass_two),
    .butterfly     (stage_16_butterfly),
    .rotate        (1'b0),
    .eighth_index  (3'd0),
    .data_in       (data_in),
    .data_out      (stage_16_out),
    .component_sum (stage_16_sum)
  );

  ektara_fft_twiddle #(.EXPONENT_STEP(32), .EXPONENT_MAX(480)) u_twiddle_16 (
    .clk           (clk),
    .exponent      (stage_exponent(lagged_position(5'(LAG_TWIDDLE_16 - 2)), 4)),
    .data_in       (stage_16_out),
    .component_sum (stage_16_sum),
    .data_out      (twiddle_16_out)
  );

  // --------------------------------------------------------------------------
  // Stage 8
  // --------------------------------------------------------------------------
  logic [9:0]  exponent_8;
  logic [35:0] stage_8_out;
  logic [16:0] unused_stage_8_sum;
  logic [31:0] twiddle_8_out;

  assign exponent_8 = stage_exponent(lagged_position(5'(LAG_TWIDDLE_8 - 1)), 3);

  ektara_fft_stage #(.SPAN(8), .OPERANDS(1'b1)) u_stage_8 (
    .clk           (clk),
    .pass_two      (pass_two),
    .butterfly     (stage_8_butterfly),
    .rotate        (1'b0),
    .eighth_index  (exponent_8[8:6]),
    .data_in       (twiddle_16_out),
    .data_out      (stage_8_out),
    .component_sum (unused_stage_8_sum)
  );

  ektara_fft_twiddle #(.EXPONENT_STEP(64), .EXPONENT_MAX(448)) u_twiddle_8 (
    .clk           (clk),
    .exponent      (exponent_8),
    .data_in       (stage_8_out),
    .component_sum (17'd0),
    .data_out      (twiddle_8_out)
  );

  // --------------------------------------------------------------------------
  // Stage 4
  // --------------------------------------------------------------------------
  logic [9:0]  exponent_4;
  logic [35:0] stage_4_out;
  logic [16:0] unused_stage_4_sum;
  logic [31:0] twiddle_4_out;

  assign exponent_4 = stage_exponent(lagged_position(5'(LAG_TWIDDLE_4 - 1)), 2);

  ektara_fft_stage #(.SPAN(4), .OPERANDS(1'b1)) u_stage_4 (
    .clk           (clk),
    .pass_two      (pass_two),
    .butterfly     (stage_4_butterfly),
    .rotate        (1'b0),
    .eighth_index  (exponent_4[8:6]),
    .data_in       (twiddle_8_out),
    .data_out      (stage_4_out),
    .component_sum (unused_stage_4_sum)
  );

  ektara_fft_twiddle #(.EXPONENT_STEP(128), .EXPONENT_MAX(384)) u_twiddle_4 (
    .clk           (clk),
    .exponent      (exponent_4),
    .data_in       (stage_4_out),
    .component_sum (17'd0),
    .data_out      (twiddle_4_out)
  );

  // --------------------------------------------------------------------------
  // Stages 2 and 1
  // --------------------------------------------------------------------------
  logic [31:0] stage_2_out;
  logic [16:0] unused_stage_2_sum;
  logic [31:0] stage_1_out;
  logic [16:0] stage_1_sum;

  ektara_fft_stage #(.SPAN(2)) u_stage_2 (
    .clk           (clk),
    .pass_two      (pass_two),
    .butterfly     (stage_2_butterfly),
    .rotate        (stage_2_rotate),
    .eighth_index  (3'd0),
    .data_in       (twiddle_4_out),
    .data_out      (stage_2_out),
    .component_sum (unused_stage_2_sum)
  );

  ektara_fft_stage #(.SPAN(1), .SUM_SOURCES(2)) u_stage_1 (
    .clk           (clk),
    .pass_two      (pass_two),
    .butterfly     (stage_1_butterfly),
    .rotate        (1'b0),
    .eighth_index  (3'd0),
    .data_in       (stage_2_out),
    .data_out      (stage_1_out),
    .component_sum (stage_1_sum)
  );

  // --------------------------------------------------------------------------
  // Pass-1 twiddle
  // --------------------------------------------------------------------------
  // W1024^(n2 k1) with n2 = 2q + path and k1 the bit-reversed output slot.
  // Pass 2 bypasses it, so stage 1 need not give I + Q of its pass-2 sums.
  logic [8:0] final_index;
  logic [4:0] column;
  logic [4:0] row;
  logic [9:0] final_exponent;

  assign final_index    = stream_index - 9'(LAG_TWIDDLE_1 - 2);
  assign column         = {final_index[8:5], ODD_COLUMN};
  assign row            = bit_reverse(final_index[4:0]);
  assign final_exponent = pass_two ? 10'd0 : 10'(column * row);

  ektara_fft_twiddle #(.EXPONENT_STEP(1), .EXPONENT_MAX(961)) u_twiddle_1 (
    .clk           (clk),
    .exponent      (final_exponent),
    .data_in       (stage_1_out),
    .component_sum (stage_1_sum),
    .data_out      (data_out)
  );

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [4:0] lagged_position(input logic [4:0] lag);
    return stream_index[4:0] - lag;
  endfunction

  // word at the stage input lies in the second half of its block of 2L
  function automatic logic second_half(input logic [4:0] lag, input logic [2:0] span_log);
    logic [4:0] position;
    position = lagged_position(lag);
    return position[span_log];
  endfunction

  function automatic logic [4:0] bit_reverse(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Second half of a block of 2L goes out with W32^(16 i / L), i = slot - L.
  function automatic logic [9:0] stage_exponent(input logic [4:0] position,
                                                input int        span_log);
    logic [9:0] slot;
    slot = 10'(position) & ((10'd1 << span_log) - 10'd1);
    if (!position[span_log]) begin
      return 10'd0;
    end
    return slot << (9 - span_log);
  endfunction

endmodule
