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

  output logic signed [15:0]                 clipped,
  output logic                               out_valid,
  output logic                               out_prime,
  output logic                               out_phase,
  output logic signed [BRANCH_SUM_WIDTH-1:0] out_sum_third,
  output logic signed [BRANCH_SUM_WIDTH-1:0] out_sum_fifth
);

  localparam int BANKS  = (LANES == 2) ? 2 : 1;
  localparam int TAPS   = 16;
  localparam int STAGES = 12;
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

  logic signed [16:0] clip_high;
  logic signed [16:0] clip_low;
  logic signed [15:0] clip_result;

  // priming samples were clipped in their own symbol
  always_comb begin
    clip_high = {2'b00, clip_value};
    clip_low  = -clip_high;
    if (in_prime) begin
      clip_result = in_sample;
    end else if (17'(in_sample) > clip_high) begin
      clip_result = clip_high[15:0];
    end else if (17'(in_sample) < clip_low) begin
      clip_result = clip_low[15:0];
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

  // constant products of the bank just shifted (stage 8)
  logic signed [WIDTH-1:0] tap_third [TAPS];
  logic signed [WIDTH-1:0] tap_fifth [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam logic signed [15:0] COEFFICIENT_LOW  = coefficient(4 * tap + 3 - LANE);
    localparam logic signed [15:0] COEFFICIENT_HIGH = coefficient(4 * tap + 1 - LANE);

    logic signed [31:0] low_third;
    logic signed [31:0] low_fifth;

    assign low_third = history_third[0][tap] * COEFFICIENT_LOW;
    assign low_fifth = history_fifth[0][tap] * COEFFICIENT_LOW;

    logic unused_low_bits;

    assign unused_low_bits = ^{low_third[31:WIDTH], low_fifth[31:WIDTH]};

    if (BANKS == 2) begin : g_two_banks
      logic signed [31:0] high_third;
      logic signed [31:0] high_fifth;

      assign high_third = history_third[BANKS-1][tap] * COEFFICIENT_HIGH;
      assign high_fifth = history_fifth[BANKS-1][tap] * COEFFICIENT_HIGH;

      logic unused_high_bits;

      assign unused_high_bits = ^{high_third[31:WIDTH], high_fifth[31:WIDTH]};

      always_ff @(posedge clk) begin
        tap_third[tap] <= stage_phase[7] ? high_third[WIDTH-1:0] : low_third[WIDTH-1:0];
        tap_fifth[tap] <= stage_phase[7] ? high_fifth[WIDTH-1:0] : low_fifth[WIDTH-1:0];
      end
    end else begin : g_one_bank
      always_ff @(posedge clk) begin
        tap_third[tap] <= low_third[WIDTH-1:0];
        tap_fifth[tap] <= low_fifth[WIDTH-1:0];
      end
    end
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  // one addition per stage (stages 9 to 12)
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
