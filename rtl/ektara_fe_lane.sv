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
  input  logic                               rst_n,
  output logic                               busy,

  input  logic                               in_valid,
  input  logic                               in_prime,
  input  logic                               in_phase,
  input  logic signed [15:0]                 in_sample,
  input  logic [14:0]                        clip_value,
  input  logic signed [15:0]                 clip_negative,

  output logic signed [15:0]                 clipped,
  output logic                               out_valid,
  output logic                               out_prime,
  output logic                               out_phase,
  output logic signed [BRANCH_SUM_WIDTH-1:0] out_sum_third,
  output logic signed [BRANCH_SUM_WIDTH-1:0] out_sum_fifth
);

  localparam int BANKS  = (LANES == 2) ? 2 : 1;
  localparam int TAPS   = 16;
  localparam int STAGES = 13;
  localparam int WIDTH  = BRANCH_SUM_WIDTH;

  localparam logic signed [31:0] HALF = 32'sd16384;

  // ==========================================================================
  // Tags
  // ==========================================================================

  // stage s holds the tags of the sample in flight at that stage
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_prime;
  logic [STAGES:1] stage_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_prime <= '0;
      stage_phase <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
      stage_prime <= {stage_prime[STAGES-1:1], in_prime};
      stage_phase <= {stage_phase[STAGES-1:1], in_phase};
    end
  end

  assign busy      = |stage_valid;
  assign out_valid = stage_valid[STAGES];
  assign out_prime = stage_prime[STAGES];
  assign out_phase = stage_phase[STAGES];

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
  logic signed [15:0] clipped_4;
  logic signed [15:0] clipped_5;
  logic signed [31:0] square;
  logic signed [15:0] power_2;
  logic signed [31:0] product_3;
  logic signed [31:0] product_4;
  logic signed [15:0] power_3;
  logic signed [15:0] power_4;
  logic signed [15:0] power_3_delayed;
  logic signed [31:0] product_5;
  logic signed [31:0] rounded_2;
  logic signed [31:0] rounded_3;
  logic signed [31:0] rounded_4;
  logic signed [31:0] rounded_5;

  assign rounded_2 = (square + HALF) >>> 15;
  assign rounded_3 = (product_3 + HALF) >>> 15;
  assign rounded_4 = (product_4 + HALF) >>> 15;
  assign rounded_5 = (product_5 + HALF) >>> 15;

  // powers stay below 2^15 in magnitude
  logic unused_rounded_bits;

  assign unused_rounded_bits = ^{rounded_2[31:16], rounded_3[31:16], rounded_4[31:16], rounded_5[31:16]};

  always_ff @(posedge clk) begin
    // clip (stage 1)
    clipped   <= clip_result;

    // xc * xc (stage 2)
    square    <= clipped * clipped;
    clipped_2 <= clipped;

    // x2 (stage 3)
    power_2   <= rounded_2[15:0];
    clipped_3 <= clipped_2;

    // x2 * xc and x2 * x2 (stage 4)
    product_3 <= power_2 * clipped_3;
    product_4 <= power_2 * power_2;
    clipped_4 <= clipped_3;

    // x3 and x4 (stage 5)
    power_3   <= rounded_3[15:0];
    power_4   <= rounded_4[15:0];
    clipped_5 <= clipped_4;

    // x4 * xc (stage 6)
    product_5       <= power_4 * clipped_5;
    power_3_delayed <= power_3;
  end

  // ==========================================================================
  // Branch histories
  // ==========================================================================

  // bank b holds phase LANE + 2b, newest sample at tap 0 (stage 7)
  logic signed [15:0] history_third [BANKS][TAPS];
  logic signed [15:0] history_fifth [BANKS][TAPS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic shift;

    assign shift = stage_valid[6] & (stage_phase[6] == bank[0]);

    always_ff @(posedge clk) begin
      if (shift) begin
        history_third[bank][0] <= power_3_delayed;
        history_fifth[bank][0] <= rounded_5[15:0];
        for (int tap = 1; tap < TAPS; tap++) begin
          history_third[bank][tap] <= history_third[bank][tap-1];
          history_fifth[bank][tap] <= history_fifth[bank][tap-1];
        end
      end
    end
  end

  // ==========================================================================
  // Tap products
  // ==========================================================================

  // each constant product is built as two halves of its signed digits
  // (stage 8), which are then added (stage 9)
  logic signed [WIDTH-1:0] part_third [TAPS][2];
  logic signed [WIDTH-1:0] part_fifth [TAPS][2];
  logic signed [WIDTH-1:0] tap_third [TAPS];
  logic signed [WIDTH-1:0] tap_fifth [TAPS];

  // zero low bits and sign copies of a part are not stored
  function automatic int low_zeros(input logic signed [15:0] first, input logic signed [15:0] second);
    logic [15:0] merged;
    merged = first | second;
    for (int position = 0; position < 16; position++) begin
      if (merged[position]) begin
        return position;
      end
    end
    return 0;
  endfunction

  function automatic int magnitude_bits(input logic signed [15:0] first, input logic signed [15:0] second,
                                        input int shift);
    int largest;
    int bits;
    largest = (first < 0) ? -int'(first) : int'(first);
    if (second < 0 && -int'(second) > largest) begin
      largest = -int'(second);
    end else if (int'(second) > largest) begin
      largest = int'(second);
    end
    largest = largest >> shift;
    bits = 0;
    while ((1 << bits) <= largest) begin
      bits++;
    end
    return bits;
  endfunction

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam logic signed [15:0] COEFFICIENT_LOW  = coefficient_part(4 * tap + 3 - LANE, part);
      localparam logic signed [15:0] COEFFICIENT_HIGH = (BANKS == 2) ? coefficient_part(4 * tap + 1 - LANE, part)
                                                                     : COEFFICIENT_LOW;
      localparam int SHIFT = low_zeros(COEFFICIENT_LOW, COEFFICIENT_HIGH);
      localparam int KEPT  = 16 + magnitude_bits(COEFFICIENT_LOW, COEFFICIENT_HIGH, SHIFT);

      logic signed [31:0]     low_third;
      logic signed [31:0]     low_fifth;
      logic signed [KEPT-1:0] kept_third;
      logic signed [KEPT-1:0] kept_fifth;

      assign low_third = history_third[0][tap] * COEFFICIENT_LOW;
      assign low_fifth = history_fifth[0][tap] * COEFFICIENT_LOW;

      if (BANKS == 2) begin : g_two_banks
        logic signed [31:0] high_third;
        logic signed [31:0] high_fifth;

        assign high_third = history_third[BANKS-1][tap] * COEFFICIENT_HIGH;
        assign high_fifth = history_fifth[BANKS-1][tap] * COEFFICIENT_HIGH;

        logic unused_product_bits;

        assign unused_product_bits = ^{low_third, low_fifth, high_third, high_fifth};

        always_ff @(posedge clk) begin
          kept_third <= stage_phase[7] ? high_third[SHIFT +: KEPT] : low_third[SHIFT +: KEPT];
          kept_fifth <= stage_phase[7] ? high_fifth[SHIFT +: KEPT] : low_fifth[SHIFT +: KEPT];
        end
      end else begin : g_one_bank
        logic unused_product_bits;

        assign unused_product_bits = ^{low_third, low_fifth};

        always_ff @(posedge clk) begin
          kept_third <= low_third[SHIFT +: KEPT];
          kept_fifth <= low_fifth[SHIFT +: KEPT];
        end
      end

      assign part_third[tap][part] = WIDTH'(kept_third) <<< SHIFT;
      assign part_fifth[tap][part] = WIDTH'(kept_fifth) <<< SHIFT;
    end

    always_ff @(posedge clk) begin
      tap_third[tap] <= part_third[tap][0] + part_third[tap][1];
      tap_fifth[tap] <= part_fifth[tap][0] + part_fifth[tap][1];
    end
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  // one addition per stage (stages 10 to 13)
  logic signed [WIDTH-1:0] pair_third [8];
  logic signed [WIDTH-1:0] pair_fifth [8];
  logic signed [WIDTH-1:0] quad_third [4];
  logic signed [WIDTH-1:0] quad_fifth [4];
  logic signed [WIDTH-1:0] octet_third [2];
  logic signed [WIDTH-1:0] octet_fifth [2];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      pair_third[index] <= tap_third[2*index] + tap_third[2*index+1];
      pair_fifth[index] <= tap_fifth[2*index] + tap_fifth[2*index+1];
    end
    for (int index = 0; index < 4; index++) begin
      quad_third[index] <= pair_third[2*index] + pair_third[2*index+1];
      quad_fifth[index] <= pair_fifth[2*index] + pair_fifth[2*index+1];
    end
    for (int index = 0; index < 2; index++) begin
      octet_third[index] <= quad_third[2*index] + quad_third[2*index+1];
      octet_fifth[index] <= quad_fifth[2*index] + quad_fifth[2*index+1];
    end
    out_sum_third <= octet_third[0] + octet_third[1];
    out_sum_fifth <= octet_fifth[0] + octet_fifth[1];
  end

endmodule
