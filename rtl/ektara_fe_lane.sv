// ============================================================================
// ektara_fe_lane.sv  clip, powers and polyphase branches of one lane
// ============================================================================
module ektara_fe_lane
  import ektara_fe_coefficients::*;
#(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic                               clk,
  input  logic                               scan_mode,

  input  logic                               in_prime,
  input  logic signed [15:0]                 in_sample,
  input  logic [14:0]                        clip_value,
  input  logic signed [15:0]                 clip_negative,
  input  logic [1:0]                         shift,
  input  logic                               select,

  output logic signed [15:0]                 clipped,
  output logic [1:0][BRANCH_SUM_WIDTH+1:0]   out_third,
  output logic [1:0][BRANCH_SUM_WIDTH+1:0]   out_fifth
);

  localparam int BANKS = (LANES == 2) ? 2 : 1;
  localparam int TAPS  = 16;
  localparam int WIDTH = BRANCH_SUM_WIDTH + 2;

  localparam logic signed [31:0] HALF = 32'sd16384;

  // The tags of the samples in flight are kept in the front end on the
  // ungated clock, which asserts shift for a sample in stage 4 of the bank
  // and select for a bank 1 sample in stage 5.

  // ==========================================================================
  // Clip and powers
  // ==========================================================================

  logic               above_clip;
  logic               below_clip;
  logic signed [15:0] clip_result;

  // x < -c is tested as ~x >= c on negative x, which needs no negation
  always_comb begin
    above_clip = ~in_sample[15] & (in_sample[14:0] > clip_value);
    below_clip = in_sample[15] & (~in_sample[14:0] >= clip_value);
  end

  // priming samples were clipped in their own symbol
  always_comb begin
    if (in_prime) begin
      clip_result = in_sample;
    end else if (above_clip) begin
      clip_result = {1'b0, clip_value};
    end else if (below_clip) begin
      clip_result = clip_negative;
    end else begin
      clip_result = in_sample;
    end
  end

  logic signed [15:0] clipped_2;
  logic signed [15:0] clipped_3;
  logic signed [15:0] power_2;
  logic signed [15:0] power_3;
  logic signed [15:0] power_4;
  logic signed [15:0] power_3_delayed;
  logic signed [15:0] power_5;
  logic signed [31:0] rounded_2;
  logic signed [31:0] rounded_3;
  logic signed [31:0] rounded_4;
  logic signed [31:0] rounded_5;

  // each product is rounded in the cycle that forms it
  assign rounded_2 = (clipped * clipped + HALF) >>> 15;
  assign rounded_3 = (power_2 * clipped_2 + HALF) >>> 15;
  assign rounded_4 = (power_2 * power_2 + HALF) >>> 15;
  assign rounded_5 = (power_4 * clipped_3 + HALF) >>> 15;

  // powers stay below 2^15 in magnitude
  logic unused_rounded_bits;

  assign unused_rounded_bits = ^{rounded_2[31:16], rounded_3[31:16], rounded_4[31:16], rounded_5[31:16]};

  always_ff @(posedge clk) begin
    // clip (stage 1)
    clipped   <= clip_result;

    // x2 (stage 2)
    power_2   <= rounded_2[15:0];
    clipped_2 <= clipped;

    // x3 and x4 (stage 3)
    power_3   <= rounded_3[15:0];
    power_4   <= rounded_4[15:0];
    clipped_3 <= clipped_2;

    // x5 (stage 4)
    power_5         <= rounded_5[15:0];
    power_3_delayed <= power_3;
  end

  // ==========================================================================
  // Branch histories
  // ==========================================================================

  // Order 0 is x3 and order 1 is x5. Bank 0 holds phase LANE and bank 1
  // phase 3 - LANE, newest sample at tap 0 (stage 5). Each bank is clocked
  // only when it shifts, through its own gate below the lane's root gate, so
  // its flops need no hold mux. The root gate is open whenever shift is high.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic               history_clk;
    logic signed [15:0] history [2][TAPS];

    ektara_clock_gate u_gate_history (
      .clk         (clk),
      .enable      (shift[bank]),
      .test_enable (scan_mode),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
      history[0][0] <= power_3_delayed;
      history[1][0] <= power_5;
      for (int tap = 1; tap < TAPS; tap++) begin
        history[0][tap] <= history[0][tap-1];
        history[1][tap] <= history[1][tap-1];
      end
    end
  end

  if (BANKS == 1) begin : g_one_shift
    logic unused_bank_controls;

    assign unused_bank_controls = shift[1] ^ select;
  end

  // ==========================================================================
  // Branch sums
  // ==========================================================================

  // count of the canonical signed digits of value below position, or of
  // the negative ones only
  function automatic int digit_count(input int value, input int position, input bit negative_only);
    int rest;
    int digit;
    int count;
    rest  = value;
    count = 0;
    for (int index = 0; index < position; index++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = 2 - (rest & 3);
        rest  = rest - digit;
      end
      if (digit < 0 || (digit > 0 && !negative_only)) begin
        count++;
      end
      rest = rest >>> 1;
    end
    return count;
  endfunction

  // canonical signed digit of value at position, -1, 0 or +1
  function automatic int signed_digit(input int value, input int position);
    int below;
    below = digit_count(value, position, 1'b0);
    if (digit_count(value, position + 1, 1'b0) == below) begin
      return 0;
    end else if (digit_count(value, position + 1, 1'b1) > digit_count(value, position, 1'b1)) begin
      return -1;
    end else begin
      return 1;
    end
  endfunction

  // Tap j of bank 0 has h[4j + 3 - LANE], and by the symmetry of h tap
  // 15 - j of bank 1 has the same coefficient, so one set of constant
  // products serves both banks.
  function automatic int tap_coefficient(input int tap);
    return int'(coefficient(4 * tap + 3 - LANE));
  endfunction

  // rows ahead of the digit at tap and position
  function automatic int digits_below(input int tap, input int position);
    int count;
    count = digit_count(tap_coefficient(tap), position, 1'b0);
    for (int index = 0; index < tap; index++) begin
      count += digit_count(tap_coefficient(index), 16, 1'b0);
    end
    return count;
  endfunction

  // constant row of the tree, modulo 2^WIDTH
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    int               digit;
    total = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int position = 0; position < 16; position++) begin
        digit = signed_digit(tap_coefficient(tap), position);
        if (digit != 0) begin
          total = total - (WIDTH'(1) << (position + 15));
        end
        if (digit < 0) begin
          total = total + (WIDTH'(1) << position);
        end
      end
    end
    return total;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = digits_below(TAPS - 1, 16) + 1;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int               LEVELS     = level_count();
  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // Each digit adds its operand shifted, or for a negative digit the shifted
  // operand with its magnitude bits inverted. The sign bit is inverted on a
  // positive digit and kept on a negative one, which leaves every row 16 bits
  // wide, and the last row holds the constant that restores the sign
  // extensions and the +1 of each negation. The rows are added in a
  // carry-save tree modulo 2^WIDTH, which holds the sum of all four
  // branches, and the front end adds the two rows that are left (stage 6).
  for (genvar order = 0; order < 2; order++) begin : g_order
    logic signed [15:0] operand [TAPS];

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_operand
      if (BANKS == 2) begin : g_two_banks
        assign operand[tap] = select ? g_bank[1].history[order][TAPS-1-tap] : g_bank[0].history[order][tap];
      end else begin : g_one_bank
        assign operand[tap] = g_bank[0].history[order][tap];
      end
    end

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);

      logic [WIDTH-1:0] rows [COUNT];

      if (level == 0) begin : g_digits
        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
          for (genvar position = 0; position < 16; position++) begin : g_position
            localparam int DIGIT = signed_digit(tap_coefficient(tap), position);
            localparam int ROW   = digits_below(tap, position);

            if (DIGIT > 0) begin : g_plus
              assign rows[ROW] = WIDTH'({~operand[tap][15], operand[tap][14:0]}) << position;
            end else if (DIGIT < 0) begin : g_minus
              assign rows[ROW] = WIDTH'({operand[tap][15], ~operand[tap][14:0]}) << position;
            end
          end
        end

        assign rows[COUNT-1] = CORRECTION;
      end else begin : g_compress
        localparam int PREVIOUS = rows_at(level - 1);
        localparam int GROUPS   = PREVIOUS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [WIDTH-1:0] first;
          logic [WIDTH-1:0] second;
          logic [WIDTH-1:0] third;

          assign first  = g_level[level-1].rows[3*group];
          assign second = g_level[level-1].rows[3*group+1];
          assign third  = g_level[level-1].rows[3*group+2];

          assign rows[2*group]   = first ^ second ^ third;
          assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_rest
          assign rows[rest-GROUPS] = g_level[level-1].rows[rest];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    out_third <= {g_order[0].g_level[LEVELS].rows[1], g_order[0].g_level[LEVELS].rows[0]};
    out_fifth <= {g_order[1].g_level[LEVELS].rows[1], g_order[1].g_level[LEVELS].rows[0]};
  end

endmodule
